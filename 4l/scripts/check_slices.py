#!/usr/bin/env python3
# Bit-slice placement check of the four-lane derivative
# The released check_slices.py on the derivative's sites; every register of all four lanes and both drain halves
# must be measured.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import released

SLICED = 4 * 2 * (32 + 32 + 24)
DRAIN = 2 * 256

check = released.load("check_slices")


def count(report_path):
    if not os.path.isfile(report_path):
        sys.exit(f"check_slices: no report {report_path}")
    with open(report_path) as source:
        kinds = [line.split("\t")[1] for line in source.read().splitlines()[1:] if line]
    sliced = sum(1 for kind in kinds if kind in ("rd_data", "wr_data", "product"))
    drain = sum(1 for kind in kinds if kind in ("out_data", "skid_data"))
    print(f"check_slices: {sliced} sliced and {drain} drain registers listed, {SLICED} and {DRAIN} expected")
    if sliced != SLICED or drain != DRAIN:
        sys.exit("check_slices: the report does not cover all four lanes and both drain halves")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "measure":
        released.strip_prefix(released.load("slices"))
        check.measure(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        count(sys.argv[2])
        check.judge(sys.argv[2])
    else:
        sys.exit("usage: check_slices.py measure PLACED.odb REPORT.tsv | judge REPORT.tsv")
