# Bit-slice sites of the four-lane derivative
# The released slices.py, reading names below the derivative's top without its prefix.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import released

slices = released.strip_prefix(released.load("slices"))

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "sites":
        sys.exit("usage: slices.py sites PLACED.odb SITES.tsv")
    slices.write_sites(sys.argv[2], sys.argv[3])
