#!/usr/bin/env python3
# Nothing on TopMetal2

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYER = "TopMetal2"
VIA = "TopVia2"


class CheckError(Exception):
    pass


def say(text):
    print(f"no_topmetal2: {text}", flush=True)


# GDS number of a layer in the kit's layer properties
def gds_numbers(layer_properties, name):
    numbers = set()
    root = ElementTree.parse(layer_properties).getroot()
    for entry in root.iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.split(".")[0] != name:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            raise CheckError(f"{layer_properties}: {label} has the source '{source}', which is not parsed")
        numbers.add(int(match.group(1)))
    if len(numbers) != 1:
        raise CheckError(f"{layer_properties} gives {len(numbers)} GDS layer numbers for {name}")
    return numbers.pop()


def check_gds(path, layer_properties, top_name):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CheckError("the klayout Python module is missing (run with $PYTHON_EXE)")
    metal = gds_numbers(layer_properties, LAYER)
    via = gds_numbers(layer_properties, VIA)
    say(f"{LAYER} is GDS layer {metal} and {VIA} is GDS layer {via} in {layer_properties.name}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"KLayout cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    say(f"read {path}: top cell {top.name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    if top_name and top.name != top_name:
        raise CheckError(f"{path} has the top cell {top.name}, {top_name} expected")

    # Count shapes of every purpose, each placement of a cell counted
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in (metal, via):
            continue
        count = 0
        cells = set()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            cells.add(layout.cell(shapes.cell_index()).name)
            shapes.next()
        if count:
            name = LAYER if info.layer == metal else VIA
            found[f"{name} ({info.layer}/{info.datatype})"] = (count, sorted(cells))
    return found


# Vias of the technology LEF that touch TopMetal2
def lef_vias(technology_lef):
    vias = set()
    current = None
    for line in Path(technology_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            current = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == current:
            current = None
        elif current and len(words) >= 2 and words[0] == "LAYER" and words[1] in (LAYER, VIA):
            vias.add(current)
    return vias


TOP_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
SHAPE_SECTIONS = ("VIAS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")


def check_def(path, technology_lef, top_name):
    vias = lef_vias(technology_lef)
    say(f"{len(vias)} vias of {Path(technology_lef).name} reach {LAYER}")
    found = {}
    section = None
    statement = []
    design = None
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise CheckError(f"{path} line {number} follows END DESIGN")

        # Open and close sections
        if not statement and section is None and words[0] in SECTIONS:
            section = words[0]
            continue
        if not statement and section is not None and words[:2] == ["END", section]:
            section = None
            continue
        if not statement and section is None and words[:2] == ["END", "DESIGN"]:
            ended = True
            continue
        if not statement and section is None and words[0] not in TOP_STATEMENTS:
            raise CheckError(f"{path} line {number} is not parsed: {line.strip()}")

        # Gather one statement up to its semicolon
        statement += words
        if not line.rstrip().endswith(";"):
            continue
        if statement[0] == "DESIGN":
            design = statement[1]
        if section in SHAPE_SECTIONS and any(word in (LAYER, VIA) or word in vias for word in statement):
            count, names = found.get(f"{section} in the DEF", (0, []))
            names.append(" ".join(statement[:3]))
            found[f"{section} in the DEF"] = (count + 1, names)
        statement = []
    if design is None:
        raise CheckError(f"{path} has no DESIGN statement")
    if not ended:
        raise CheckError(f"{path} has no END DESIGN")
    say(f"read {path}: design {design}")
    if top_name and design != top_name:
        raise CheckError(f"{path} is the design {design}, {top_name} expected")
    return found


def main():
    parser = argparse.ArgumentParser(description="Fail if anything is drawn on TopMetal2")
    parser.add_argument("layout", help="GDS or DEF of the macro")
    parser.add_argument("--top", help="name that the top cell or design must have")
    arguments = parser.parse_args()
    try:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            raise CheckError("FLOW_HOME is not set")
        platform = Path(flow) / "platforms/ihp-sg13g2"
        layer_properties = platform / "sg13g2.lyp"
        technology_lef = platform / "lef/sg13g2_tech.lef"
        for file in (layer_properties, technology_lef, Path(arguments.layout)):
            if not file.is_file():
                raise CheckError(f"{file} is missing")
        layout = Path(arguments.layout)
        suffix = layout.name.lower()
        if suffix.endswith((".gds", ".gds2", ".gdsii", ".gds.gz")):
            found = check_gds(layout, layer_properties, arguments.top)
        elif suffix.endswith((".def", ".def.gz")):
            found = check_def(layout, technology_lef, arguments.top)
        else:
            raise CheckError(f"{layout} is neither GDS nor DEF")
    except CheckError as error:
        say(str(error))
        print("no_topmetal2: FAIL")
        return 1

    if found:
        for what, (count, names) in sorted(found.items()):
            say(f"{count} shapes or statements on {what}, for example {', '.join(names[:3])}")
        say(f"the macro must leave {LAYER} to the chip; TM2.bR is left to the kit's DRC deck")
        print("no_topmetal2: FAIL")
        return 1
    say(f"nothing on {LAYER} or {VIA}")
    say(f"TM2.bR (spacing of wide {LAYER} lines running side by side) is vacuous: there is no {LAYER} shape")
    print("no_topmetal2: PASS")
    return 0


def guarded():
    try:
        return main()
    except Exception as error:
        print(f"no_topmetal2: stopped by an unexpected error: {error!r}")
        print("no_topmetal2: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(guarded())
