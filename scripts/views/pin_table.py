#!/usr/bin/env python3
# Integration pin table from the abstract LEF

import argparse
import os
import shlex
import sys

from views_agree import EDGES, ROOT, SUPPLY_PINS, parse_lef, pin_edge

DESIGN = "btf"
TITLE = "Gislaved-BTF integration pins"


def say(text):
    print(f"pin_table: {text}", flush=True)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def number(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write the integration pin table from the abstract LEF.")
    parser.add_argument("lef")
    parser.add_argument("output", metavar="OUT.rst")
    parser.add_argument("--design", default=DESIGN, help="macro that the LEF must hold")
    parser.add_argument("--title", default=TITLE, help="title of the table's document")
    args = parser.parse_args()
    lef_path, out_path = args.lef, args.output
    if not os.path.isfile(lef_path):
        sys.exit(f"pin_table: no abstract at {lef_path}")

    # Read the abstract
    say(f"reading {lef_path}")
    macro = parse_lef(lef_path)
    if macro["size"] is None:
        sys.exit(f"pin_table: {lef_path} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        sys.exit(f"pin_table: {lef_path} has the ORIGIN {macro['origin']}, 0 0 expected")
    if macro["name"] != args.design:
        sys.exit(f"pin_table: {lef_path} holds the macro {macro['name']}, {args.design} expected")
    width, height = macro["size"]

    # Sort the signal pins by edge and position
    rows = {edge: [] for edge in EDGES}
    depths = set()
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        touched = pin_edge(pin["shapes"], width, height)
        if len(touched) != 1:
            sys.exit(f"pin_table: pin {name} touches {len(touched)} edges, one expected")
        edge = touched.pop()
        x0 = min(shape[1] for shape in pin["shapes"])
        y0 = min(shape[2] for shape in pin["shapes"])
        x1 = max(shape[3] for shape in pin["shapes"])
        y1 = max(shape[4] for shape in pin["shapes"])
        along = (y0, y1) if edge in ("left", "right") else (x0, x1)
        depths.add(round((x1 - x0) if edge in ("left", "right") else (y1 - y0), 3))
        layers = sorted({shape[0] for shape in pin["shapes"]})
        rows[edge].append(((along[0] + along[1]) / 2, name, pin["direction"],
                           " ".join(layers), along[1] - along[0]))
    total = sum(len(found) for found in rows.values())
    if total == 0:
        sys.exit(f"pin_table: {lef_path} has no signal pins")
    say(f"{total} signal pins: " + ", ".join(f"{edge} {len(found)}" for edge, found in rows.items()))

    # Describe the supply straps
    supplies = []
    for name in SUPPLY_PINS:
        pin = macro["pins"].get(name)
        if pin is None or not pin["shapes"]:
            sys.exit(f"pin_table: {lef_path} has no {name} pin with shapes")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        narrow = sorted({round(min(shape[3] - shape[1], shape[4] - shape[2]), 3) for shape in pin["shapes"]})
        widths = " or ".join(number(value) for value in narrow)
        supplies.append(f"``{name}`` is {len(pin['shapes'])} shapes on {' and '.join(layers)}, {widths} um wide.")

    # Record the command, naming only the options that differ from the defaults
    command = ["python3", "scripts/views/pin_table.py", shown(lef_path), shown(out_path)]
    if args.design != DESIGN:
        command += ["--design", args.design]
    if args.title != TITLE:
        command += ["--title", args.title]
    command = shlex.join(command)

    # Write the document
    empty = [edge for edge, found in rows.items() if not found]
    depth = (f"every pin reaches {number(min(depths))} um into the macro" if len(depths) == 1 else
             f"the pins reach {number(min(depths))} to {number(max(depths))} um into the macro")
    lines = [
        f".. Generated from the abstract LEF by ``{command}``. Do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"The macro ``{macro['name']}`` is {width:.2f} x {height:.2f} um with its origin at the lower-left corner. "
        f"Its {total} signal pins stand on the die edges, and {depth}. The tables below give the center of each pin "
        "along its edge, measured from the bottom on the left and right edges and from the left on the bottom and "
        "top edges, and the width of the pin along the edge. Use them when you place the macro's neighbours and "
        "route to its pins.",
        "",
    ]
    if empty:
        lines += [f"No signal pin is placed on the {' or '.join(empty)} edge.", ""]
    lines += [" ".join(supplies) + " They are straps across the macro rather than edge pins, and the chip's grid "
              "must connect to them from above.", ""]
    for edge, found in rows.items():
        if not found:
            continue
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "-" * len(heading), "",
                  ".. csv-table::",
                  '   :header: "Pin", "Direction", "Layer", "Position (um)", "Width (um)"',
                  "   :widths: 30, 15, 15, 20, 20",
                  ""]
        for position, name, direction, layer, extent in sorted(found, key=lambda row: (row[0], row[1])):
            lines.append(f"   ``{name}``, {direction}, {layer}, {number(position)}, {number(extent)}")
        lines.append("")
    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    say(f"wrote {out_path}")


if __name__ == "__main__":
    main()
