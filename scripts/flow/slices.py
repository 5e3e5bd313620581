# Bit-slice sites

import re
import sys

import odb

# Rows counted from the SRAM pin edge into the channel
SLICE_ROW = {"rd_data": 1, "wr_data": 3, "product": 5}
SLICE_PIN = {"rd_data": "A_DOUT", "wr_data": "B_DIN", "product": "A_DOUT"}
SLICE_BITS = {"rd_data": 32, "wr_data": 32, "product": 24}
SLICE_UNIT = {"rd_data": "u_accum", "wr_data": "u_accum", "product": "u_demod"}

# Drain registers in the rows of their pins, output registers next to the right edge
DRAIN_COLUMNS = 3
DRAIN_EDGE_UM = 4.8
DRAIN_SPACING_UM = 0.96
DRAIN_BITS = 256

SRAM_NAME = re.compile(r"^u_lane\[(\d+)\]\.u_core\.u_sram_([iq])\.u_macro$")


def plain(name):
    return name.replace("\\", "")


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"slices: cannot read {path}")
    return db, db.getChip().getBlock()


def instances(block):
    """Map register names to instances, without the cell-type suffix that synthesis leaves on registers driving ports."""
    found = {}
    for inst in block.getInsts():
        found[re.sub(r"\$_[A-Z0-9_]+_$", "", plain(inst.getName()))] = inst
    return found


def srams(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = SRAM_NAME.match(plain(inst.getName()))
            if not match:
                sys.exit(f"slices: unexpected macro {inst.getName()}")
            found[(int(match.group(1)), match.group(2))] = inst
    lanes = {lane for lane, _ in found}
    if len(found) not in (6, 8) or len(found) != 2 * len(lanes):
        sys.exit(f"slices: found {len(found)} SRAMs, expected an I and a Q SRAM for each of 3 or 4 lanes")
    return found


def port_source(bterm):
    """Return the cell behind an output port, through any port buffers."""
    net = bterm.getNet()
    for _ in range(8):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if inst.getMaster().isSequential() or len(inputs) != 1:
            return inst
        net = inputs[0].getNet()
    return None


def port_register(bterm):
    """Return the register that drives an output port."""
    inst = port_source(bterm)
    return inst if inst is not None and inst.getMaster().isSequential() else None


def tied(bterm):
    """Tell whether a port is driven by a tie cell, as the drain bits of a missing lane are."""
    inst = port_source(bterm)
    return inst is not None and inst.getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi")


def center(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Rows:
    def __init__(self, block):
        self.segments = []
        for row in block.getRows():
            box = row.getBBox()
            self.segments.append((box.yMin(), box.yMax(), box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient()))
        if not self.segments:
            sys.exit("slices: the block has no rows")
        self.levels = sorted({(s[0], s[1]) for s in self.segments})

    def level_from_edge(self, edge, downward, count):
        if downward:
            levels = sorted((lv for lv in self.levels if lv[1] <= edge), reverse=True)
        else:
            levels = sorted(lv for lv in self.levels if lv[0] >= edge)
        if count >= len(levels):
            sys.exit(f"slices: no row {count} beyond the edge at {edge}")
        return levels[count]

    def level_at(self, y):
        for level in self.levels:
            if level[0] <= y < level[1]:
                return level
        sys.exit(f"slices: no row at y {y}")

    def site(self, level, x, width):
        for y0, y1, x0, x1, step, orient in self.segments:
            if (y0, y1) == level and x0 <= x and x + width <= x1:
                snapped = x0 + round((x - x0) / step) * step
                snapped = max(x0, min(snapped, x0 + (x1 - width - x0) // step * step))
                return snapped, y0, orient
        sys.exit(f"slices: no row segment at x {x} in the row at y {level[0]}")


def sites(block):
    """Return one site for every sliced register and drain register."""
    rows = Rows(block)
    by_name = instances(block)
    placed = []

    # Columns under each SRAM's data pins
    for (lane, side), macro in sorted(srams(block).items()):
        box = macro.getBBox()
        downward = macro.getOrient() in ("R0", "MY")
        edge = box.yMin() if downward else box.yMax()
        for kind, count in SLICE_ROW.items():
            level = rows.level_from_edge(edge, downward, count)
            for bit in range(SLICE_BITS[kind]):
                name = f"u_lane[{lane}].u_core.{SLICE_UNIT[kind]}_{side}.{kind}[{bit}]"
                inst = by_name.get(name)
                if inst is None:
                    sys.exit(f"slices: no register {name}")
                pin = macro.findITerm(f"{SLICE_PIN[kind]}[{bit}]")
                if pin is None:
                    sys.exit(f"slices: {plain(macro.getName())} has no pin {SLICE_PIN[kind]}[{bit}]")
                width = inst.getMaster().getWidth()
                x, y, orient = rows.site(level, center(pin.getBBox())[0] - width // 2, width)
                placed.append({"name": name, "inst": inst, "x": x, "y": y, "orient": orient, "kind": kind,
                               "anchor": f"{plain(macro.getName())}/{SLICE_PIN[kind]}[{bit}]", "pin": pin})

    # Drain registers in the rows of their pins
    core = block.getCoreArea()
    pitch = None
    per_row = {}
    for bit in range(DRAIN_BITS):
        bterm = block.findBTerm(f"drn_data[{bit}]")
        if bterm is None:
            sys.exit(f"slices: no port drn_data[{bit}]")
        if tied(bterm):
            continue
        pin_box = bterm.getBBox()
        level = rows.level_at(center(pin_box)[1])
        per_row.setdefault(level, []).append((center(pin_box)[1], bit))
    for level, bits in per_row.items():
        if len(bits) > DRAIN_COLUMNS:
            sys.exit(f"slices: {len(bits)} drain pins share the row at y {level[0]}, at most {DRAIN_COLUMNS} fit")
        for column, (_, bit) in enumerate(sorted(bits)):
            for kind, offset in (("out_data", column), ("skid_data", DRAIN_COLUMNS + column)):
                name = f"u_drain.{kind}[{bit}]"
                inst = by_name.get(name)
                if inst is None and kind == "out_data":
                    # Synthesis names the output register after the port when the RTL assigns the port from it
                    inst = port_register(block.findBTerm(f"drn_data[{bit}]"))
                if inst is None:
                    sys.exit(f"slices: no register {name}")
                width = inst.getMaster().getWidth()
                dbu = block.getDbUnitsPerMicron()
                pitch = width + round(DRAIN_SPACING_UM * dbu)
                x = core.xMax() - round(DRAIN_EDGE_UM * dbu) - (offset + 1) * pitch
                x, y, orient = rows.site(level, x, width)
                placed.append({"name": name, "inst": inst, "x": x, "y": y, "orient": orient, "kind": kind,
                               "anchor": f"drn_data[{bit}]", "pin": None})

    # Check that no two sites overlap
    spans = sorted((s["y"], s["x"], s["x"] + s["inst"].getMaster().getWidth(), s["name"]) for s in placed)
    for first, second in zip(spans, spans[1:]):
        if first[0] == second[0] and second[1] < first[2]:
            sys.exit(f"slices: sites of {first[3]} and {second[3]} overlap")
    return placed


def write_sites(odb_path, out_path):
    _, block = load(odb_path)
    placed = sites(block)
    with open(out_path, "w") as out:
        out.write("name\tx\ty\torient\tkind\n")
        for site in placed:
            out.write(f"{site['inst'].getName()}\t{site['x']}\t{site['y']}\t{site['orient']}\t{site['kind']}\n")
    print(f"slices: {len(placed)} sites written to {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] != "sites":
        sys.exit("usage: slices.py sites PLACED.odb SITES.tsv")
    write_sites(sys.argv[2], sys.argv[3])
