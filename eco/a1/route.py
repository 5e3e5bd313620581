# Revision A1 metal-only route

import os
import re
import sys
import time

import faulthandler

import odb
from openroad import Design, Tech

source = os.environ["A1_SOURCE"]
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
here = os.path.dirname(os.path.abspath(__file__))
table = os.environ.get("A1_LOGIC", os.path.join(here, "logic.tsv"))
map_only = os.environ.get("A1_MAP_ONLY", "0") == "1"
top_layer = "Metal4"
started = time.time()


def say(text):
    print(f"a1 route: {text} ({time.time() - started:.0f} s)", flush=True)


# Run a Tcl command and stop on its error
# evalTclString returns an error's message as if it were a result, so each command runs under catch.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::a1_result")
    result = design.evalTclString("set ::a1_result")
    if status != "0":
        sys.exit(f"a1 route: '{command}' failed: {result}")
    return result


faulthandler.enable()
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(source, "6_final.odb"))
block = design.getBlock()

# Find the spare pins that held wires would cut off
# A pin is blocked when another net's Metal2 covers every Metal2 track over its Metal1 shapes, within the
# spacing of a via landing there. Held wires stay where they are, so the router could reach such a pin only
# through a short.
def blocked_pins():
    metal2 = block.getDataBase().getTech().findLayer("Metal2")
    tracks = block.findTrackGrid(metal2).getGridX()
    clearance = 335
    # A via's landing reaches up to 0.3 um past the pin's end, beyond the 0.2 um that a wire's end needs
    reach = 300
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(("spare_seq_", "spare_bus_"))]
    window = odb.Rect(min(inst.getBBox().xMin() for inst in spares) - 5000,
                      min(inst.getBBox().yMin() for inst in spares) - 5000,
                      max(inst.getBBox().xMax() for inst in spares) + 5000,
                      max(inst.getBBox().yMax() for inst in spares) + 5000)
    wires = []
    cursor = odb.dbWirePathItr()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        cursor.begin(wire)
        while cursor.getNextPath(path):
            while cursor.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    if "Metal2" not in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                        continue
                elif box.getTechLayer().getName() != "Metal2":
                    continue
                if box.xMax() > window.xMin() and box.xMin() < window.xMax() and \
                        box.yMax() > window.yMin() and box.yMin() < window.yMax():
                    wires.append((net.getId(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    blocked = {}
    for inst in spares:
        own = {iterm.getNet().getId() for iterm in inst.getITerms() if iterm.getNet() is not None}
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND", "CLOCK") or iterm.getMTerm().getName() in ("SCD", "SCE", "CLK"):
                continue

            # The tie net's wires over an output pin count as well, since the router may keep them where they are
            if iterm.isOutputSignal():
                mine = {iterm.getNet().getId()} if iterm.getNet() is not None else set()
            else:
                mine = own
            free = False
            for layer, rect in iterm.getGeometries():
                if layer.getName() != "Metal1":
                    continue
                for x in tracks:
                    if x < rect.xMin() or x > rect.xMax():
                        continue
                    if not any(net_id not in mine and x0 < x + clearance and x1 > x - clearance and
                               y0 < rect.yMax() + reach and y1 > rect.yMin() - reach
                               for net_id, x0, y0, x1, y1 in wires):
                        free = True
                        break
                if free:
                    break
            if not free:
                blocked.setdefault(inst.getName(), []).append(iterm.getMTerm().getName())
    return blocked


# List the nets with wires on Metal5, which the map leaves alone
def metal5_nets():
    found = []
    cursor = odb.dbWirePathItr()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        cursor.begin(wire)
        on_metal5 = False
        while not on_metal5 and cursor.getNextPath(path):
            while cursor.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    on_metal5 = via.getTopLayer().getName() == "Metal5"
                else:
                    on_metal5 = box.getTechLayer().getName() == "Metal5"
                if on_metal5:
                    break
        if on_metal5:
            found.append(net.getName())
    return found


path = odb.dbWirePath()
shape = odb.dbWirePathShape()
metal5 = metal5_nets()
tcl("set ::a1_metal5 [dict create " + " ".join(f"{{{name}}} 1" for name in metal5) + "]")
say(f"{len(metal5)} nets with wires on Metal5")
blocked = blocked_pins()
tcl("set ::a1_blocked [dict create " + " ".join(f"{name} {{{' '.join(pins)}}}" for name, pins in sorted(blocked.items())) + "]")
say(f"{sum(len(pins) for pins in blocked.values())} spare pins without a free Metal2 track")

# Map the new logic onto the spares
tcl(f"source {os.path.join(here, 'map.tcl')}")
tcl(f"set ::a1_touched [a1_map {table}]")
touched_names = tcl("join [lmap net $::a1_touched {$net getName}] \\n").splitlines()
touched = [block.findNet(name) for name in touched_names]
if None in touched or not touched:
    sys.exit("a1 route: a touched net is not found")
with open(os.path.join(reports, "a1_touched_nets.txt"), "w") as out:
    out.write("\n".join(sorted(touched_names)) + "\n")
if map_only:
    tcl(f"write_db {os.path.join(results, '6_final.odb')}")
    say("map only: the mapped database is written without routing")
    sys.exit(0)

# Hold every other net as fixed special wiring
# The detailed router tears up and reroutes neighbours of a changed net, the clock trunks among them, whatever
# their wire type. Special wiring is only an obstacle to it, so each held net's shapes are copied into special
# wires and its own wire is detached, to be attached again unchanged after routing. The router extends a special
# box of shape type NONE by half its width at both ends, so the boxes are typed COREWIRE, which it takes as drawn.
touched_ids = {net.getId() for net in touched}

# Read the wires' patches from a DEF of the block
# The path iterator gives segments and vias but not the RECT patches that the router adds for minimum area, and a
# held copy without them lets new wires run into them.
patch_def = os.path.join(results, "a1_held.def")
tcl(f"write_def {patch_def}")
patches = {}
patch_line = re.compile(r"(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| MASK \d+| STYLE \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
in_nets = False
net_name = None
with open(patch_def) as source:
    for line in source:
        line = line.strip()
        if line.startswith("NETS "):
            in_nets = True
        elif line == "END NETS":
            break
        elif in_nets and line.startswith("- "):
            net_name = line.split()[1]
        elif in_nets and "RECT" in line:
            match = patch_line.search(line)
            if not match or net_name is None:
                sys.exit(f"a1 route: patch line '{line}' of {patch_def} is not parsed")
            layer_name, x, y, dx1, dy1, dx2, dy2 = match.groups()
            x, y = int(x), int(y)
            patches.setdefault(net_name, []).append(
                (layer_name, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
os.remove(patch_def)
say(f"{sum(len(boxes) for boxes in patches.values())} patches on {len(patches)} nets read")

held = {}
unrouted = []
layers = block.getDataBase().getTech()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
paths = odb.dbWirePathItr()
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getId() in touched_ids:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                bounds = via.getBBox()
                odb.dbSBox_create(special, via, box.xMin() - bounds.xMin(), box.yMin() - bounds.yMin(), "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "COREWIRE")
            boxes += 1
    for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(special, layers.findLayer(layer_name), x1, y1, x2, y2, "COREWIRE")
        boxes += 1
    wire.detach()
    net.setSpecial()
    held[net.getId()] = (net, wire)
if unrouted:
    sys.exit(f"a1 route: {len(unrouted)} nets of the block have pins but no wire: {' '.join(unrouted[:10])}")
say(f"{len(held)} nets held as {boxes} special shapes, {len(touched)} nets to route")

# Route the touched nets alone, below Metal5
# The router reads the stored guides of every net and stops at a guide above its top layer (DRT-0155), so the
# guides of revision A0's routing are dropped first.
for net in block.getNets():
    net.clearGuides()
tcl(f"set_routing_layers -signal Metal2-{top_layer} -clock Metal2-{top_layer}")
for layer, adjustment in (("Metal2", 0.65), ("Metal3", 0.5), ("Metal4", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")


fresh_access = os.environ.get("A1_PIN_ACCESS", "0") == "1"
pin_access = "" if fresh_access else "-no_pin_access "
if fresh_access:
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()


def route(nets, attempt):
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    drc = os.path.join(reports, f"a1_route_drc_{attempt}.rpt")
    tcl(f"global_route -congestion_report_file {os.path.join(reports, f'a1_congestion_{attempt}.rpt')} -verbose")
    tcl(f"detailed_route -output_drc {drc} -output_maze {os.path.join(results, 'a1_maze.log')} {pin_access}-verbose 1 "
        + os.environ.get("A1_DRT_ARGS", "-droute_end_iter 10"))
    if not os.path.exists(drc):
        sys.exit(f"a1 route: the router wrote no report {drc}")
    violations = []
    with open(drc) as report:
        lines = [line.strip() for line in report]
    for index, line in enumerate(lines):
        if line.startswith("srcs:"):
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", lines[index + 1])
            if not match:
                sys.exit(f"a1 route: line '{lines[index + 1]}' of {drc} is not parsed")
            nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
            violations.append((nets, [float(value) for value in match.groups()[:4]], match.group(5)))
    return violations


def restore():
    for net, wire in held.values():
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        wire.attach(net)


# Keep the routed nets off the places where they broke a rule against a held wire, and route again
# The router can't move a held wire, and it can settle on a via that is legal only beside a wire it could move. A
# routing obstruction over each such violation makes it take another way; the obstructions go once all is clean.
dbu = block.getDbUnitsPerMicron()
obstructions = []
for attempt in (1, 2, 3, 4):
    violations = route(touched, attempt)
    say(f"attempt {attempt}: {len(violations)} violations left by the router")
    if not violations:
        break
    for nets, box, layer_name in violations:
        if not any(block.findNet(name) is not None and block.findNet(name).getId() in held for name in nets):
            restore()
            tcl(f"write_db {os.path.join(results, 'a1_failed.odb')}")
            sys.exit(f"a1 route: a violation among routed nets alone ({' '.join(nets)} on {layer_name}); "
                     "the routes so far are in a1_failed.odb")
        margin = 0.02
        obstructions.append(odb.dbObstruction_create(block, layers.findLayer(layer_name),
                                                     round((box[0] - margin) * dbu), round((box[1] - margin) * dbu),
                                                     round((box[2] + margin) * dbu), round((box[3] + margin) * dbu)))
        say(f"obstruction on {layer_name} at ({box[0]}, {box[1]}) for {' '.join(nets)}")
else:
    restore()
    tcl(f"write_db {os.path.join(results, 'a1_failed.odb')}")
    sys.exit(f"a1 route: {len(violations)} violations left after four attempts; the routes so far are in a1_failed.odb")
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
say(f"{len(touched)} nets routed in {attempt} attempts, {len(obstructions)} obstructions used and removed")

# Give the held nets their own wires back
restore()
say(f"{len(held)} held nets restored")

# Check the routes of the touched nets
opens = [net.getName() for net in touched if net.getWire() is None and
         sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) > 0]
if opens:
    sys.exit(f"a1 route: {len(opens)} touched nets have no wire: {' '.join(opens)}")
violations = int(tcl("check_antennas -report_file " + os.path.join(reports, "a1_antenna.rpt")))
say(f"check_antennas: {violations} nets over the ratio")

tcl(f"write_db {os.path.join(results, '6_1_fill.odb')}")
say("6_1_fill.odb written")
