#!/usr/bin/env python3
# Cells and area by unit of the four-lane derivative
# The derivative's top btf_4l holds the flattened btf (its synchronizers and glue), so its module is handed to the
# released report under the name btf, where that report expects the top level.

import json
import os
import subprocess
import sys
import tempfile

RELEASED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "flow", "unit_report.py")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_report.py STAT.json REPORT.txt LIBERTY...")
    with open(sys.argv[1]) as source:
        stat = json.load(source)
    modules = stat["modules"]
    tops = [name for name in modules if name.lstrip("\\") == "btf_4l"]
    if len(tops) != 1 or any(name.lstrip("\\") == "btf" for name in modules):
        sys.exit(f"unit_report: expected the top btf_4l and no module btf, found {sorted(modules)}")
    modules["\\btf"] = modules.pop(tops[0])
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as copy:
        json.dump(stat, copy)
    try:
        result = subprocess.run([sys.executable, RELEASED, copy.name, *sys.argv[2:]])
    finally:
        os.unlink(copy.name)
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
