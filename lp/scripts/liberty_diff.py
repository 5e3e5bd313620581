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


def compare(reference, other, threshold):
    """Worst difference of each arc over its tables, for the arcs over the threshold or in one view only."""
    arcs = {}
    for key in sorted(set(reference) | set(other)):
        arc = key[:3]
        if key not in reference or key not in other:
            arcs[arc] = "only in " + ("A1" if key in reference else "this part")
            continue
        before, after = reference[key], other[key]
        if len(before) != len(after):
            arcs[arc] = f"{len(before)} values against {len(after)}"
            continue
        worst = max((after[index] - before[index] for index in range(len(before))), key=abs)
        if abs(worst) > threshold and (arc not in arcs or isinstance(arcs[arc], float) and abs(worst) > abs(arcs[arc])):
            arcs[arc] = worst
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("NAME", "REFERENCE", "OTHER"),
                        help="a view's name, the reference part's Liberty file and the compared part's")
    parser.add_argument("--threshold", type=float, default=0.050, help="least difference listed, ns")
    parser.add_argument("--rst", help="write the arcs that differ to this file as a list-table")
    parser.add_argument("--title", default="Liberty figures that differ", help="title of the table")
    args = parser.parse_args()

    # Compare each view and gather the arcs that differ in any of them
    names = [view[0] for view in args.view]
    found = {}
    for name, reference_path, other_path in args.view:
        reference = read(reference_path)
        arcs = compare(reference, read(other_path), args.threshold)
        say(f"{name}: {len(reference)} tables read, {len(arcs)} arcs differ by more than {args.threshold * 1000:.0f} ps")
        for arc, figure in arcs.items():
            found.setdefault(arc, {})[name] = figure
    say(f"{len(found)} arcs differ in at least one view")

    # Write one row for each arc, with the worst change of each view in ps
    if args.rst:
        lines = [".. list-table:: " + args.title, "   :header-rows: 1", "",
                 "   * - Pin", "     - Arc"] + [f"     - {name} (ps)" for name in names]
        for (pin, related, kind), figures in sorted(found.items()):
            lines.append(f"   * - ``{pin}``")
            lines.append(f"     - {kind} {related}".rstrip())
            for name in names:
                figure = figures.get(name, "")
                lines.append("     - " + (f"{figure * 1000:+.0f}" if isinstance(figure, float) else figure))
        with open(args.rst, "a") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError) as error:
        say(str(error))
        status = 1
    sys.exit(status)
