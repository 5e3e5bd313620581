#!/usr/bin/env python3
# Bit-slice placement check

import os
import sys

SITE_LIMIT_UM = 10.0
CAPTURE_LIMIT_UM = 30.0
COLUMNS = ["name", "kind", "site_x", "site_y", "placed_x", "placed_y", "displacement_um", "anchor", "pin_distance_um"]


def measure(odb_path, report_path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import slices

    _, block = slices.load(odb_path)
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for site in slices.sites(block):
        inst = site["inst"]
        if not inst.isPlaced():
            sys.exit(f"check_slices: {site['name']} is not placed")
        box = inst.getBBox()
        shift = ((box.xMin() - site["x"]) ** 2 + (box.yMin() - site["y"]) ** 2) ** 0.5 / dbu
        distance = "NA"
        if site["kind"] == "rd_data":
            data = inst.findITerm("D")
            if data is None:
                sys.exit(f"check_slices: {site['name']} has no D pin")
            x0, y0 = slices.center(data.getBBox())
            x1, y1 = slices.center(site["pin"].getBBox())
            distance = f"{(abs(x1 - x0) + abs(y1 - y0)) / dbu:.2f}"
        rows.append([site["name"], site["kind"], f"{site['x'] / dbu:.2f}", f"{site['y'] / dbu:.2f}",
                     f"{box.xMin() / dbu:.2f}", f"{box.yMin() / dbu:.2f}", f"{shift:.2f}", site["anchor"], distance])
    with open(report_path, "w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"check_slices: {len(rows)} registers measured into {report_path}")


def judge(report_path):
    if not os.path.isfile(report_path):
        sys.exit(f"check_slices: no report {report_path}")
    with open(report_path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"check_slices: {report_path} does not start with the header {' '.join(COLUMNS)}")
    failures = []
    worst_shift = worst_capture = 0.0
    count = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            name, kind = fields[0], fields[1]
            shift = float(fields[6])
            capture = None if fields[8] == "NA" else float(fields[8])
        except ValueError:
            sys.exit(f"check_slices: line {number} of {report_path} cannot be read: {line}")
        count += 1
        worst_shift = max(worst_shift, shift)
        if shift > SITE_LIMIT_UM:
            failures.append(f"{name} is {shift:.2f} um from its site (limit {SITE_LIMIT_UM:.0f} um)")
        if kind == "rd_data":
            if capture is None:
                sys.exit(f"check_slices: line {number} gives no pin distance for {name}")
            worst_capture = max(worst_capture, capture)
            if capture > CAPTURE_LIMIT_UM:
                failures.append(f"{name} is {capture:.2f} um from its A_DOUT pin (limit {CAPTURE_LIMIT_UM:.0f} um)")
    if count == 0:
        sys.exit(f"check_slices: {report_path} lists no registers")
    print(f"check_slices: {count} registers, worst {worst_shift:.2f} um from a site, "
          f"worst capture register {worst_capture:.2f} um from its pin")
    for failure in failures:
        print(f"check_slices: FAIL {failure}")
    if failures:
        sys.exit(f"check_slices: {len(failures)} failures")
    print("check_slices: pass")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "measure":
        measure(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
    else:
        sys.exit("usage: check_slices.py measure PLACED.odb REPORT.tsv | judge REPORT.tsv")
