#!/usr/bin/env python3
# Moved cell test layouts

import argparse
import sys
from pathlib import Path

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_TEXT = (8, 25)
METAL2 = (10, 0)
PSD = (14, 0)
NWELL = (31, 0)
PR_BOUNDARY = (189, 4)

# CoreSite of the SG13G2 standard cells, in um
SITE = 0.48
ROW = 3.78


def say(text):
    print(f"make_moved_cell_gds: {text}", flush=True)


def box(cell, layer, left, bottom, right, top):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(left, bottom, right, top))


# Draw an inverter-like cell four sites wide
def draw_cell(layout, name):
    cell = layout.create_cell(name)
    width = 4 * SITE
    box(cell, PR_BOUNDARY, 0, 0, width, ROW)
    box(cell, NWELL, -0.31, 1.87, width + 0.31, ROW + 0.31)
    box(cell, PSD, 0, 2.2, width, ROW)
    box(cell, ACTIV, 0.2, 0.38, 1.72, 1.2)
    box(cell, ACTIV, 0.2, 2.3, 1.72, 3.3)
    box(cell, GATPOLY, 0.86, 0.2, 1.06, 3.5)
    for x in (0.4, 1.42):
        box(cell, CONT, x, 0.7, x + 0.16, 0.86)
        box(cell, CONT, x, 2.72, x + 0.16, 2.88)
    box(cell, METAL1, 0, -0.15, width, 0.15)
    box(cell, METAL1, 0, ROW - 0.15, width, ROW + 0.15)
    box(cell, METAL1, 1.37, 0.6, 1.63, 3.0)
    cell.shapes(layout.layer(*METAL1_TEXT)).insert(kdb.DText("Y", kdb.DTrans(1.5, 1.8)))
    return cell


# Place a row of the cell with a Metal2 wire over it
def write_row(path, cell_name, moved=None):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("btf")
    cell = draw_cell(layout, cell_name)
    for position in range(5):
        x = position * 6 * SITE + (SITE if position == moved else 0)
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, 0)))
    box(top, METAL2, 0, 1.6, 30 * SITE, 1.8)
    layout.write(str(path))
    say(f"wrote {path}" + (f" with instance {moved} moved by {SITE} um" if moved is not None else ""))


# Copy a layout with one standard cell moved by a site
def move_one(source, target, top_name):
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"make_moved_cell_gds: {source} has no cell {top_name}")
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tap")) \
                and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        raise SystemExit(f"make_moved_cell_gds: {source} has no standard cell instance in {top_name}")

    # Move the cell once the walk is over, because a layout changed during the walk is left under construction
    start = chosen.dtrans.disp
    chosen.transform(kdb.DTrans(SITE, 0))
    layout.write(str(target))
    say(f"wrote {target} with {chosen.cell.name} at ({start.x:.2f}, {start.y:.2f}) um moved by {SITE} um in x")


def main():
    parser = argparse.ArgumentParser(description="Write layouts in which one cell is moved by a site")
    commands = parser.add_subparsers(dest="command", required=True)
    row = commands.add_parser("row", help="small row of cells, its copy and its copy with one cell moved")
    row.add_argument("directory")
    move = commands.add_parser("move", help="copy of a routed layout with one standard cell moved")
    move.add_argument("source")
    move.add_argument("target")
    move.add_argument("--top", default="btf")
    arguments = parser.parse_args()

    if arguments.command == "row":
        directory = Path(arguments.directory)
        directory.mkdir(parents=True, exist_ok=True)
        write_row(directory / "cell_row.gds", "row_cell")

        # Rename the cell in the copies so that only their shapes can match
        write_row(directory / "cell_row_same.gds", "row_cell_copy")
        write_row(directory / "cell_row_moved.gds", "row_cell_copy", moved=2)
    else:
        Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
        move_one(arguments.source, arguments.target, arguments.top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
