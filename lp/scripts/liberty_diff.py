#!/usr/bin/env python3
# Timing figures of two Liberty views that differ

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
BUS = re.compile(r'^\s*bus\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r'^\s*timing\(\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(')
VALUES = re.compile(r'values\(([^;]*)\)\s*;?')


def say(text):
    print(f"liberty_diff: {text}", flush=True)


def read(path):
    """Map (pin, related pin, timing type, table) to the table's numbers."""
    figures = {}
    pin = None
    arc = None
    table = None
    text = ""
    with open(path) as handle:
        for line in handle:
            match = PIN.match(line) or BUS.match(line)
            if match:
                pin = match.group(1)
                continue
            if TIMING.match(line):
                arc = {"related_pin": "", "timing_type": "combinational", "timing_sense": ""}
                continue
            match = ATTRIBUTE.match(line)
            if match and arc is not None:
                arc[match.group(1)] = match.group(2).strip()
                continue
            match = TABLE.match(line)
            if match and arc is not None:
                table = match.group(1)
                text = ""
            if table is not None:
                text += line
                match = VALUES.search(text.replace("\\\n", " "))
                if match:
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", match.group(1))]
                    if not numbers:
                        raise ValueError(f"{path}: table {table} of pin {pin} has no values")
                    key = (pin, arc["related_pin"], arc["timing_type"], table)
                    figures.setdefault(key, numbers)
                    table = None
    if not figures:
        raise ValueError(f"{path} holds no timing table")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="Liberty view of the reference part")
    parser.add_argument("other", help="Liberty view of the part compared with it")
    parser.add_argument("--threshold", type=float, default=0.050, help="least difference listed, ns")
    parser.add_argument("--label", default="", help="name of the view, for the table")
    parser.add_argument("--rst", help="append the listed rows to this file as list-table rows")
    args = parser.parse_args()

    # Compare every table that both views have, and name the arcs that only one has
    reference = read(args.reference)
    other = read(args.other)
    listed = []
    for key in sorted(set(reference) | set(other)):
        if key not in reference or key not in other:
            listed.append((key, None, None, "only in " + ("the reference" if key in reference else "this part")))
            continue
        before, after = reference[key], other[key]
        if len(before) != len(after):
            listed.append((key, None, None, f"{len(before)} values against {len(after)}"))
            continue
        worst = max(range(len(before)), key=lambda index: abs(after[index] - before[index]))
        if abs(after[worst] - before[worst]) > args.threshold:
            listed.append((key, before[worst], after[worst], ""))
    say(f"{args.label or args.other}: {len(reference)} tables read, {len(listed)} differ by more than "
        f"{args.threshold * 1000:.0f} ps")
    rows = []
    for (pin, related, kind, table), before, after, note in listed:
        if note:
            figure = note
        else:
            figure = f"{before:.3f} to {after:.3f} ns ({(after - before) * 1000:+.0f} ps)"
        say(f"  {pin} {kind} {related} {table}: {figure}")
        rows.append([args.label, pin, f"{kind} {related}".strip(), table, figure])
    if args.rst:
        with open(args.rst, "a") as handle:
            for row in rows:
                handle.write("   * - " + "\n     - ".join(f"``{cell}``" if index in (1, 3) else cell
                                                          for index, cell in enumerate(row)) + "\n")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError) as error:
        say(str(error))
        status = 1
    sys.exit(status)
