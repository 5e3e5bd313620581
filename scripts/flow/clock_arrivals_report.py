#!/usr/bin/env python3
"""Summarise clock_arrivals.tcl reports: clk arrivals by tap and by region, and a model against a reference.

Usage: clock_arrivals_report.py REPORT [--against REFERENCE] [--tails N]
REPORT and REFERENCE are sink tables written by scripts/flow/clock_arrivals.tcl. With --against, each sink's
arrival in REPORT is compared with REFERENCE (for example a placement estimate against sign-off's parasitics), and
the spread of the difference says how well the first model ranks the sinks.
"""
import argparse
import collections
import re
import statistics
import sys

COLUMNS = ["sink", "clock", "arrival", "x_um", "y_um", "tap", "leaf_driver", "stages", "cell_ns", "wire_ns",
           "delay_stages"]


def load(path):
    rows = {}
    header = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_arrivals_report: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields != COLUMNS:
                    sys.exit(f"clock_arrivals_report: {path} line {number} is not the expected header")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"clock_arrivals_report: {path} line {number} is not parsed")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("arrival", "x_um", "y_um", "cell_ns", "wire_ns"):
                    row[key] = float(row[key])
            except ValueError:
                sys.exit(f"clock_arrivals_report: {path} line {number} is not parsed")
            row["tap"] = re.sub(r"\d+$", "", row["tap"])
            if row["clock"] == "clk":
                rows[row["sink"]] = row
    if not rows:
        sys.exit(f"clock_arrivals_report: {path} has no clk sink")
    return rows


def region(sink):
    """The unit a sink belongs to, with SRAMs and the drain's register banks apart."""
    name = sink.split("/")[0]
    parts = re.split(r"\.", name)
    if "u_macro" in name:
        return ".".join(parts[:2]) + " SRAM"
    unit = ".".join(parts[:2]) if parts[0].startswith("u_lane") else parts[0]
    if unit == "u_drain" and len(parts) > 1:
        return "u_drain." + re.sub(r"\[\d+\]$", "", parts[1])
    return unit


def spread(values):
    return f"{min(values):6.3f} {statistics.mean(values):6.3f} {max(values):6.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--against")
    parser.add_argument("--tails", type=int, default=0, help="list the N earliest and latest regions' sinks")
    args = parser.parse_args()
    rows = load(args.report)
    arrivals = [row["arrival"] for row in rows.values()]
    print(f"{len(rows)} clk sinks, arrival {min(arrivals):.3f} to {max(arrivals):.3f} ns, skew {max(arrivals) - min(arrivals):.3f} ns")
    print("\nby tap: sinks, arrival min mean max (ns), wire mean (ns)")
    by_tap = collections.defaultdict(list)
    for row in rows.values():
        by_tap[row["tap"]].append(row)
    for tap, members in sorted(by_tap.items()):
        print(f"  {tap:10s} {len(members):5d}  {spread([m['arrival'] for m in members])}  "
              f"{statistics.mean(m['wire_ns'] for m in members):6.3f}")
    if args.tails:
        by_region = collections.defaultdict(list)
        for row in rows.values():
            by_region[(row["tap"], region(row["sink"]))].append(row["arrival"])
        ordered = sorted(by_region.items(), key=lambda item: min(item[1]))
        print(f"\n{args.tails} regions with the earliest sinks: tap, region, sinks, min mean max (ns)")
        for (tap, name), values in ordered[:args.tails]:
            print(f"  {tap:10s} {name:34s} {len(values):5d}  {spread(values)}")
        ordered = sorted(by_region.items(), key=lambda item: -max(item[1]))
        print(f"\n{args.tails} regions with the latest sinks")
        for (tap, name), values in ordered[:args.tails]:
            print(f"  {tap:10s} {name:34s} {len(values):5d}  {spread(values)}")
    if args.against:
        reference = load(args.against)
        common = sorted(set(rows) & set(reference))
        if len(common) < 0.9 * len(reference):
            sys.exit(f"clock_arrivals_report: only {len(common)} of {len(reference)} sinks are in both reports")
        differences = [rows[s]["arrival"] - reference[s]["arrival"] for s in common]
        print(f"\nagainst {args.against}: {len(common)} sinks, this minus reference "
              f"{spread(differences)} ns, spread {max(differences) - min(differences):.3f} ns, "
              f"standard deviation {statistics.pstdev(differences):.3f} ns")
        by_tap = collections.defaultdict(list)
        for sink in common:
            by_tap[rows[sink]["tap"]].append(rows[sink]["arrival"] - reference[sink]["arrival"])
        for tap, values in sorted(by_tap.items()):
            print(f"  {tap:10s} {len(values):5d}  {spread(values)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
