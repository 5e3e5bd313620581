#!/usr/bin/env python3
# Layer XOR of two layouts

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Every datatype of a stack layer (drawing, pin, label, text, boundary, filler and so on) belongs to that layer.
# Every other layer of the kit is a base layer, marker layers such as prBoundary, Recog and TEXT included, because a
# metal-only ECO must leave them untouched as well.
STACK = re.compile(r"Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]")
MUST_NOT_CHANGE = ("base", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
NOTED = ("Metal5", "Via4")
LABEL_KEY = "text"


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise CheckError(f"arguments not understood: {message}")


def say(text):
    print(f"mask_xor: {text}", flush=True)


# Read the layer names of the kit
def kit_layer_names(layer_properties):
    names = {}
    try:
        root = ElementTree.parse(layer_properties).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{layer_properties} is not parsed: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if names.get(key, name) != name:
            raise CheckError(f"{layer_properties} names {key[0]}/{key[1]} both {names[key]} and {name}")
        names[key] = name
    if not names:
        raise CheckError(f"{layer_properties} gives no layer names")
    return names


def layer_class(name):
    layer = name.split(".")[0]
    return layer if STACK.fullmatch(layer) else "base"


class Side:
    def __init__(self, kdb, path, top_name):
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
        self.layout = kdb.Layout()
        try:
            self.layout.read(str(path))
        except RuntimeError as error:
            raise CheckError(f"KLayout cannot read {path}: {error}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            tops = ", ".join(cell.name for cell in self.layout.top_cells()) or "none"
            raise CheckError(f"{path} has no cell {top_name} (top cells: {tops})")
        if self.top.bbox().empty():
            raise CheckError(f"cell {top_name} of {path} is empty")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        box = self.top.dbbox()
        say(f"read {path}: {self.layout.cells()} cells, {len(self.layers)} layers, top cell {top_name} "
            f"{box.width():.2f} x {box.height():.2f} um, database unit {self.layout.dbu} um")

    # Layer index, an empty one if the file lacks the layer
    def index(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(*key)
        return self.layers[key]


def label_texts(kdb, side, key, dbu):
    shapes = side.top.begin_shapes_rec(side.index(key))
    shapes.shape_flags = kdb.Shapes.STexts
    return kdb.Texts(shapes, kdb.ICplxTrans(side.layout.dbu / dbu)), not shapes.at_end()


def compare_layer(kdb, before, after, key, dbu, threads, tile, title):
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = True
    processor.tile_size(tile, tile)
    processor.threads = threads

    # XOR the shapes
    xor = kdb.Region()
    processor.input("a", before.top.begin_shapes_rec(before.index(key)))
    processor.input("b", after.top.begin_shapes_rec(after.index(key)))
    processor.output("xor", xor)
    processor.queue("_output(xor, a ^ b)")

    # Match labels by string and position
    only_before = kdb.Region()
    only_after = kdb.Region()
    labels_before, any_before = label_texts(kdb, before, key, dbu)
    labels_after, any_after = label_texts(kdb, after, key, dbu)
    if any_before or any_after:
        processor.input("la", labels_before)
        processor.input("lb", labels_after)
        processor.output("only_before", only_before)
        processor.output("only_after", only_after)
        processor.queue(f"var pa = la.polygons(1, '{LABEL_KEY}'); var pb = lb.polygons(1, '{LABEL_KEY}'); "
                        "var same = Region.SamePropertiesConstraint; "
                        "_output(only_before, pa.not(pb, same)); _output(only_after, pb.not(pa, same))")
    processor.execute(title)

    # Join the pieces cut at tile edges before counting
    for region in (xor, only_before, only_after):
        region.merge()
    return xor.area() * dbu * dbu, xor.count(), only_before.count() + only_after.count()


def square_microns(area):
    if area == 0:
        return "0"
    return f"{area:.3f}" if area >= 0.001 else f"{area:.1e}"


def shown_path(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def verdict(row):
    if not row["changed"]:
        return "ok"
    if row["class"] in MUST_NOT_CHANGE:
        return "FAIL"
    return "note" if row["class"] in NOTED else "ok"


def write_table(path, rows, before, after, top_name):
    lines = [
        f".. Generated by scripts/checks/mask_xor.py from {shown_path(before)} and {shown_path(after)}, "
        f"top cell {top_name}. Do not edit.",
        "",
        ".. list-table:: Masks changed",
        "   :header-rows: 1",
        "",
    ]
    header = ("Layer", "GDS", "Class", "Changed", "XOR area (um2)", "XOR polygons", "Labels changed", "Verdict")
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {title}" for title in header[1:]]
    for row in rows:
        cells = (row["name"], row["gds"], row["class"], "yes" if row["changed"] else "no",
                 square_microns(row["area"]), str(row["polygons"]), str(row["labels"]), verdict(row))
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    temporary = Path(f"{path}.partial")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def write_tsv(path, rows):
    lines = ["layer\tgds\tclass\tchanged\txor_area_um2\txor_polygons\tlabels_changed\tverdict"]
    for row in rows:
        lines.append("\t".join((row["name"], row["gds"], row["class"], "yes" if row["changed"] else "no",
                                f"{row['area']:.6f}", str(row["polygons"]), str(row["labels"]), verdict(row))))
    temporary = Path(f"{path}.partial")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def listed(rows):
    return ", ".join(f"{row['name']} {row['gds']}" for row in rows)


def main():
    parser = Parser(description="XOR two layouts layer by layer and write the table of masks changed")
    parser.add_argument("before", help="GDS of revision A0")
    parser.add_argument("after", help="GDS of revision A1")
    parser.add_argument("top", help="top cell, compared flattened")
    parser.add_argument("table", help="reStructuredText list-table to write")
    parser.add_argument("tsv", nargs="?", help="the same table as TSV")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--layer-properties", help=f"kit layer table, $PDK_ROOT/{KIT_LAYERS} by default")
    arguments = parser.parse_args()
    if arguments.threads < 1 or not arguments.tile > 0:
        raise CheckError("threads and tile size must be positive")

    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout Python module is missing (run with $PYTHON_EXE)")

    # Find the kit layer names
    layer_properties = arguments.layer_properties
    if not layer_properties:
        if not os.environ.get("PDK_ROOT"):
            raise CheckError("PDK_ROOT is not set")
        layer_properties = Path(os.environ["PDK_ROOT"]) / KIT_LAYERS
    if not Path(layer_properties).is_file():
        raise CheckError(f"{layer_properties} is missing")
    names = kit_layer_names(layer_properties)
    say(f"{len(names)} layer names read from {layer_properties}")

    # Read both layouts
    started = time.time()
    before = Side(kdb, arguments.before, arguments.top)
    after = Side(kdb, arguments.after, arguments.top)
    dbu = min(before.layout.dbu, after.layout.dbu)
    if before.layout.dbu != after.layout.dbu:
        say(f"database units differ, both layouts are compared at {dbu} um")

    # Name and class every layer before comparing any
    keys = sorted(set(before.layers) | set(after.layers))
    unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unknown:
        raise CheckError(f"layers not in the kit's layer table, so not classified: {', '.join(unknown)}")
    say(f"comparing {len(keys)} layers on {arguments.threads} threads in tiles of {arguments.tile:g} um")

    # Compare layer by layer
    rows = []
    for number, key in enumerate(keys, 1):
        layer_started = time.time()
        name = names[key]
        gds = f"{key[0]}/{key[1]}"
        area, polygons, labels = compare_layer(kdb, before, after, key, dbu, arguments.threads, arguments.tile, name)
        row = {"name": name, "gds": gds, "class": layer_class(name), "area": area, "polygons": polygons,
               "labels": labels, "changed": polygons > 0 or labels > 0}
        rows.append(row)
        state = "changed" if row["changed"] else "unchanged"
        say(f"[{number}/{len(keys)}] {name} {gds} ({row['class']}): {state}, XOR {square_microns(area)} um2 in "
            f"{polygons} polygons, {labels} labels changed, {time.time() - layer_started:.1f} s")

    # Write the tables
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    write_table(arguments.table, rows, arguments.before, arguments.after, arguments.top)
    say(f"table written to {arguments.table}")
    if arguments.tsv:
        Path(arguments.tsv).parent.mkdir(parents=True, exist_ok=True)
        write_tsv(arguments.tsv, rows)
        say(f"TSV written to {arguments.tsv}")

    # Judge the changes
    changed = [row for row in rows if row["changed"]]
    say(f"{len(changed)} of {len(rows)} layers changed, compared in {time.time() - started:.0f} s")
    routing = [row for row in changed if row["class"] not in MUST_NOT_CHANGE + NOTED]
    if routing:
        say(f"changed as a metal-only ECO may: {listed(routing)}")
    for row in changed:
        if row["class"] in NOTED:
            say(f"note: {row['name']} {row['gds']} changed ({square_microns(row['area'])} um2 in {row['polygons']} "
                f"polygons, {row['labels']} labels), so the {row['class']} mask is new as well")
    base = [row for row in changed if row["class"] == "base"]
    top = [row for row in changed if row["class"] in MUST_NOT_CHANGE and row["class"] != "base"]
    if base:
        say(f"base layers changed: {listed(base)}")
    if top:
        say(f"top metal layers changed: {listed(top)}")
    if base or top:
        return 1
    say("no base layer, TopVia1, TopMetal1, TopVia2 or TopMetal2 changed")
    return 0


def guarded():
    try:
        status = main()
    except CheckError as error:
        say(str(error))
        status = 1
    except Exception as error:
        say(f"stopped by an unexpected error: {error!r}")
        status = 1
    print("mask_xor: FAIL" if status else "mask_xor: PASS", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(guarded())
