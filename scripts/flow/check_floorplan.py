#!/usr/bin/env python3
# Floorplan and scan check

import json
import os
import re
import subprocess
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
KEEPOUT_UM = 20.0
CORNER_UM = 50.0
# Two SRAMs stand at least two halos (4 um) apart, less the 0.005 um grid rounding of each: an SRAM's NWell reaches
# its outline, so edges that meet break the kit's NWell space (0.62 um) and Metal2 space (0.21 um)
SRAM_SPACE_UM = 3.99
LANE_ORIENT = {0: "R0", 1: "MX", 2: "R0", 3: "MX"}
CHAIN_DOMAIN = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "clk", 7: "axi_aclk"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
DELAY_CELLS = ("sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1")
SRAM_NAME = re.compile(r"^u_lane\[(\d+)\]\.u_core\.u_sram_([iq])\.u_macro$")
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "pending")
UTILIZATION_PENDING = "floorplan-utilization"


def plain(name):
    return name.replace("\\", "")


# Measurement, run inside openroad -python

def load(path):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def clock_port(net, depth=0):
    if net is None or depth > 32:
        return ""
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            for other in iterm.getInst().getITerms():
                if other.isInputSignal() and other.getMTerm().getName() in ("A", "CLK") and other.getNet() is not None:
                    return clock_port(other.getNet(), depth + 1)
    return ""


def foreign_source(net, own, domain, depth):
    """Tell whether a net comes from a port, a tie or another clock domain within a few gates."""
    if len(net.getBTerms()) > 0:
        return True
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo"):
            return True
        if inst.getName() in domain:
            return domain[inst.getName()] != own
        if depth == 0:
            return False
        return any(foreign_source(other.getNet(), own, domain, depth - 1) for other in inst.getITerms()
                   if other.isInputSignal() and other.getNet() is not None)
    return False


def sync_first_stages(flops, domain):
    first = set()
    for inst in flops:
        q = inst.findITerm("Q").getNet()
        d = inst.findITerm("D").getNet()
        if q is None or d is None:
            continue
        loads = [iterm for iterm in q.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() != "SCD"]
        if len(loads) != 1 or loads[0].getMTerm().getName() != "D":
            continue
        if domain.get(loads[0].getInst().getName()) != domain[inst.getName()]:
            continue
        if foreign_source(d, domain[inst.getName()], domain, 3):
            first.add(inst.getName())
    return first


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate"))


def behind_buffers(net):
    """Follow a net through the buffers that are its only load, as a port buffer is."""
    for _ in range(8):
        loads = [iterm for iterm in net.getITerms()
                 if iterm.isInputSignal() and "antenna" not in iterm.getInst().getMaster().getName()]
        if len(loads) != 1 or not is_buffer(loads[0].getInst()):
            return net
        outputs = [iterm.getNet() for iterm in loads[0].getInst().getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        if len(outputs) != 1:
            return net
        net = outputs[0]
    return net


def ahead_of_buffers(net):
    """Follow a net back through the buffers that drive it."""
    for _ in range(8):
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return net
        inputs = [iterm.getNet() for iterm in drivers[0].getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return net
        net = inputs[0]
    return net


def chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN_FLOP]
    domain = {inst.getName(): clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
    first_stages = sync_first_stages(flops, domain)
    found = {}
    chained = set()
    for chain in range(len(CHAIN_DOMAIN)):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        members = []
        net = behind_buffers(scan_in.getNet()) if scan_in and scan_in.getNet() else None
        while net is not None and len(members) <= len(flops):
            nexts = [iterm.getInst() for iterm in net.getITerms()
                     if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD"]
            if len(nexts) != 1:
                break
            inst = nexts[0]
            members.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        ends_at_port = bool(members) and scan_out is not None and scan_out.getNet() is not None and \
            ahead_of_buffers(scan_out.getNet()) == block.findInst(members[-1]).findITerm("Q").getNet()
        chained.update(members)
        found[str(chain)] = {
            "length": len(members),
            "domains": sorted({domain[name] for name in members}),
            "ends_at_port": ends_at_port,
            "last": plain(members[-1]) if members else "",
            "last_is_sync_first_stage": bool(members) and members[-1] in first_stages,
        }
    return {"scan_flops": len(flops), "unchained": len(flops) - len(chained), "chains": found}


def delay_cells(block):
    return sum(1 for inst in block.getInsts() if inst.getMaster().getName() in DELAY_CELLS)


def measure(folder, out_path):
    floorplan = load(os.path.join(folder, "2_floorplan.odb"))
    dbu = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    cell_area = macro_area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master.getWidth() * master.getHeight()
        else:
            cell_area += master.getWidth() * master.getHeight()
    facts = {
        "delay_cells_floorplan": delay_cells(floorplan),
        "utilization": (cell_area + macro_area) / (core.dx() * core.dy()),
        "core": box_um(core, dbu),
        "die": box_um(floorplan.getDieArea(), dbu),
    }

    placed = load(os.path.join(folder, "3_3_place_gp.odb"))
    facts["delay_cells_placed"] = delay_cells(placed)
    grid = placed.getDataBase().getTech().getManufacturingGrid()
    facts["macros"] = []
    for inst in placed.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        supplies = {}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                supplies[iterm.getMTerm().getName()] = iterm.getNet().getName() if iterm.getNet() else ""
        facts["macros"].append({
            "name": plain(inst.getName()),
            "orient": inst.getOrient(),
            "box": box_um(box, dbu),
            "on_grid": box.xMin() % grid == 0 and box.yMin() % grid == 0,
            "fixed": inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
            "supplies": supplies,
        })
    facts["soft_blockages"] = [box_um(blockage.getBBox(), dbu) for blockage in placed.getBlockages()
                               if blockage.isSoft()]
    facts["rows_under_macros"] = 0
    macro_boxes = [inst.getBBox() for inst in placed.getInsts() if inst.getMaster().isBlock()]
    for row in placed.getRows():
        row_box = row.getBBox()
        for box in macro_boxes:
            if row_box.xMin() < box.xMax() and box.xMin() < row_box.xMax() and \
                    row_box.yMin() < box.yMax() and box.yMin() < row_box.yMax():
                facts["rows_under_macros"] += 1
    facts["pins"] = {}
    for bterm in placed.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layers = set()
        box = None
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layers.add(shape.getTechLayer().getName())
                box = shape
        facts["pins"][plain(bterm.getName())] = {
            "center": [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu] if box else None,
            "layers": sorted(layers),
        }
    supply_layers = set()
    facts["top_metal2_shapes"] = 0
    for net in placed.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    if shape.getTechLayer().getName() == "TopMetal2":
                        facts["top_metal2_shapes"] += 1
                    if net.getSigType() in ("POWER", "GROUND"):
                        supply_layers.add(shape.getTechLayer().getName())
        if net.getSigType() in ("POWER", "GROUND"):
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for shape in pin.getBoxes():
                        if shape.getTechLayer().getName() == "TopMetal2":
                            facts["top_metal2_shapes"] += 1
    facts["supply_layers"] = sorted(supply_layers)
    facts["scan"] = chains(placed)

    settings = {}
    with open(os.path.join(folder, "vars.sh")) as source:
        for line in source:
            match = re.match(r'export (\w+)="(.*)"$', line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    facts["settings"] = {key: settings.get(key) for key in (
        "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "BTF_UTILIZATION", "BTF_ASPECT", "BTF_PIN_END_KEEPOUT",
        "BTF_FROZEN_CORE")}
    with open(out_path, "w") as out:
        json.dump(facts, out, indent=1, sort_keys=True)
    print(f"check_floorplan: measurements written to {out_path}")


# Judgement, plain Python

def pending_keys():
    if not os.path.isfile(PENDING):
        sys.exit(f"check_floorplan: no pending list {PENDING}")
    with open(PENDING) as source:
        return {line.split()[0] for line in source if line.strip() and not line.startswith("#")}


def judge(path):
    with open(path) as source:
        facts = json.load(source)
    failures = []

    def check(condition, message):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    try:
        core_x0, core_y0, core_x1, core_y1 = facts["core"]
        die_x0, die_y0, die_x1, die_y1 = facts["die"]

        # Outline
        # A core frozen at RTL freeze keeps its size when a later netlist grows. The utilization it then reaches is a
        # miss of the target, and it is reported as pending while signoff/pending lists it.
        utilization = f"utilization at floorplan {facts['utilization']:.4f}, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}"
        utilization_met = abs(facts["utilization"] - UTILIZATION) <= UTILIZATION_TOLERANCE
        frozen = (facts["settings"].get("BTF_FROZEN_CORE") or "").split()
        if frozen:
            width, height = (float(value) for value in frozen)
            check(abs(core_x1 - core_x0 - width) < 0.005 and abs(core_y1 - core_y0 - height) < 0.005,
                  f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, frozen at {width:.2f} x {height:.2f} um")
        if not utilization_met and frozen and UTILIZATION_PENDING in pending_keys():
            print(f"check_floorplan: PENDING {utilization}, in the frozen core (signoff/pending: {UTILIZATION_PENDING})")
        else:
            check(utilization_met, utilization)
        aspect = (core_x1 - core_x0) / (core_y1 - core_y0)
        check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core aspect {aspect:.4f}, target {ASPECT}")

        # Hold delay cells of the SRAM wrappers
        check(facts["delay_cells_floorplan"] > 0 and facts["delay_cells_placed"] == facts["delay_cells_floorplan"],
              f"{facts['delay_cells_placed']} of {facts['delay_cells_floorplan']} hold delay cells kept through global placement")

        # SRAMs
        macros = {}
        for macro in facts["macros"]:
            match = SRAM_NAME.match(macro["name"])
            check(match is not None, f"macro {macro['name']} is one of the lane SRAMs")
            if match:
                macros[(int(match.group(1)), match.group(2))] = macro
        lanes = sorted({lane for lane, _ in macros})
        check(len(macros) in (6, 8) and len(macros) == 2 * len(lanes) and lanes == list(range(len(lanes))),
              f"{len(macros)} SRAMs found, an I and a Q SRAM for each of 3 or 4 lanes expected")
        for (lane, side), macro in sorted(macros.items()):
            x0, y0, x1, y1 = macro["box"]
            check(macro["orient"] == LANE_ORIENT[lane], f"{macro['name']} is {macro['orient']}, lane {lane} wants {LANE_ORIENT[lane]}")
            check(core_x0 <= x0 and core_y0 <= y0 and x1 <= core_x1 and y1 <= core_y1, f"{macro['name']} lies inside the core")
            check(macro["on_grid"] and macro["fixed"], f"{macro['name']} is fixed on the manufacturing grid")
            for pin, net in (("VDD!", "VDD"), ("VDDARRAY!", "VDD"), ("VSS!", "VSS")):
                check(macro["supplies"].get(pin) == net, f"{macro['name']} {pin} is on {net}")
        for lane in range(4):
            if (lane, "i") in macros and (lane, "q") in macros:
                check(macros[(lane, "i")]["box"][2] < macros[(lane, "q")]["box"][0], f"lane {lane} I SRAM lies left of its Q SRAM")
            if lane > 0 and (lane, "i") in macros and (lane - 1, "i") in macros:
                check(macros[(lane, "i")]["box"][3] <= macros[(lane - 1, "i")]["box"][1], f"lane {lane} lies below lane {lane - 1}")
        boxes = [macro["box"] for macro in facts["macros"]]
        spaces = [max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3]) for i, a in enumerate(boxes) for b in boxes[i + 1:]]
        close = sum(1 for space in spaces if space < SRAM_SPACE_UM)
        nearest = min(spaces) if spaces else 0.0
        check(close == 0, f"{close} pairs of SRAMs closer than {SRAM_SPACE_UM} um (nearest {nearest:.3f} um)")
        check(facts["rows_under_macros"] == 0, f"{facts['rows_under_macros']} rows run under an SRAM")

        # Keep-outs at both ends of every pin edge
        for (lane, side), macro in sorted(macros.items()):
            x0, y0, x1, y1 = macro["box"]
            edge = y0 if LANE_ORIENT[lane] == "R0" else y1
            for name, strip_x in (("left", x0 - KEEPOUT_UM / 2), ("right", x1 + KEEPOUT_UM / 2)):
                strip_x = min(strip_x, core_x1 - 0.1)
                covered = any(b[0] <= strip_x <= b[2] and b[1] <= edge <= b[3] for b in facts["soft_blockages"])
                check(covered, f"{macro['name']} has a soft keep-out at the {name} end of its pin edge")

        # Pins by interface and edge
        bands = {lane: (macros[(lane, "i")]["box"][1], macros[(lane, "i")]["box"][3]) for lane in range(4) if (lane, "i") in macros}
        channel_a = (bands[1][1], bands[0][0]) if 0 in bands and 1 in bands else None
        channel_b = ((bands[3][1] if 3 in bands else core_y0), bands[2][0]) if 2 in bands else None
        left_region = macros[(0, "i")]["box"][0] if (0, "i") in macros else core_x1

        def edge_of(center):
            x, y = center
            distances = {"left": x - die_x0, "right": die_x1 - x, "bottom": y - die_y0, "top": die_y1 - y}
            return min(distances, key=distances.get)

        misplaced = []
        for name, pin in sorted(facts["pins"].items()):
            if pin["center"] is None:
                misplaced.append(f"{name} has no pin shape")
                continue
            x, y = pin["center"]
            edge = edge_of(pin["center"])
            bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else None
            if not set(pin["layers"]) <= SIGNAL_LAYERS:
                misplaced.append(f"{name} is on {pin['layers']}")
            if name in ("clk", "rst_n"):
                rule = edge == "left" and y - core_y0 <= CORNER_UM
            elif name in ("axi_aclk", "axi_aresetn"):
                rule = edge == "bottom" and x - core_x0 <= CORNER_UM
            elif name.startswith(("adc_data", "exc_data")):
                lane = bit // 16
                rule = edge == "left" and lane in bands and bands[lane][0] <= y <= bands[lane][1]
            elif name.startswith(("adc_", "exc_")):
                rule = edge == "left"
            elif name.startswith("drn_data"):
                channel = channel_a if bit < 128 else channel_b
                rule = edge == "right" and channel is not None and channel[0] <= y <= channel[1]
            elif name.startswith("drn_"):
                rule = edge == "right" and channel_a is not None and channel_a[0] <= y <= channel_a[1]
            elif name.startswith(("s_axi_", "scan_")):
                rule = edge == "bottom" and x < left_region
            else:
                rule = False
            if not rule:
                misplaced.append(f"{name} on the {edge} edge at ({x:.1f}, {y:.1f})")
        check(not misplaced, f"{len(facts['pins'])} signal pins on their edges and bands" +
              (": " + ", ".join(misplaced[:10]) if misplaced else ""))

        # Scan chains
        scan = facts["scan"]
        check(scan["scan_flops"] > 0, f"{scan['scan_flops']} scan flops")
        check(scan["unchained"] == 0, f"{scan['unchained']} scan flops outside the chains")
        check(len(scan["chains"]) == len(CHAIN_DOMAIN), f"{len(scan['chains'])} chains, {len(CHAIN_DOMAIN)} expected")
        for chain, domain in CHAIN_DOMAIN.items():
            entry = scan["chains"].get(str(chain))
            if entry is None:
                check(False, f"chain {chain} is missing")
                continue
            check(entry["length"] > 0 and entry["ends_at_port"], f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {entry['length']} flops")
            check(entry["domains"] == [domain], f"chain {chain} is clocked by {entry['domains']}, {domain} expected")
            check(not entry["last_is_sync_first_stage"], f"chain {chain} ends on {entry['last']}, not a synchronizer's first stage")

        # Layers
        settings = facts["settings"]
        check(settings.get("MAX_ROUTING_LAYER") == "Metal5", f"top routing layer {settings.get('MAX_ROUTING_LAYER')}, Metal5 expected")
        check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, f"bottom routing layer {settings.get('MIN_ROUTING_LAYER')} within Metal1 to Metal5")
        check(facts["top_metal2_shapes"] == 0, f"{facts['top_metal2_shapes']} shapes on TopMetal2")
        check("TopMetal1" in facts["supply_layers"] and "Metal5" in facts["supply_layers"], f"supply grid on {facts['supply_layers']}")
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        sys.exit(f"check_floorplan: the measurements in {path} are incomplete ({error!r})")

    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures")
    print("check_floorplan: pass")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "measure":
        measure(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "judge":
        if not os.path.isfile(sys.argv[2]):
            sys.exit(f"check_floorplan: no measurements {sys.argv[2]}")
        judge(sys.argv[2])
    elif len(sys.argv) == 2 and os.path.isdir(sys.argv[1]):
        folder = sys.argv[1]
        for name in ("2_floorplan.odb", "3_3_place_gp.odb", "vars.sh"):
            if not os.path.isfile(os.path.join(folder, name)):
                sys.exit(f"check_floorplan: {folder} has no {name}")
        out = os.path.join(folder, "floorplan_check.json")
        if os.path.exists(out):
            os.remove(out)
        print(f"check_floorplan: measuring {folder}", flush=True)
        try:
            subprocess.run(["openroad", "-python", "-exit", "-threads", "8", os.path.abspath(__file__), "measure", folder, out],
                           check=True, timeout=1800)
        except (OSError, subprocess.SubprocessError) as error:
            sys.exit(f"check_floorplan: measurement failed ({error})")
        if not os.path.isfile(out):
            sys.exit(f"check_floorplan: measurement wrote no {out}")
        judge(out)
    else:
        sys.exit("usage: check_floorplan.py FOLDER | measure FOLDER OUT.json | judge OUT.json")


if __name__ == "__main__":
    main()
