#!/usr/bin/env python3
# DC current density on the supply nets

import argparse
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

STRAP_LAYER = "TopMetal1"
FEED_PITCH_UM = 200.0
SEGMENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN_UM = 20.0
VIA_REACH_UM = 5.0

SHAPE_DUMP = """
import sys
import openroad
from openroad import Design, Tech
import odb

database_path, net_name, output_path = sys.argv[-3:]
tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
net = block.findNet(net_name)
if net is None:
    print(f"current_density: net {net_name} is not in {database_path}")
    sys.exit(2)
with open(output_path, "w") as handle:
    handle.write("# shapes of " + net_name + " from " + database_path + "\\n")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cuts = {}
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                for layer, count in cuts.items():
                    handle.write(f"via\\t{layer}\\t{count}\\t{box.xMin() / scale}\\t{box.yMin() / scale}\\t"
                                 f"{box.xMax() / scale}\\t{box.yMax() / scale}\\n")
            else:
                handle.write(f"wire\\t{box.getTechLayer().getName()}\\t0\\t{box.xMin() / scale}\\t{box.yMin() / scale}\\t"
                             f"{box.xMax() / scale}\\t{box.yMax() / scale}\\n")
print("current_density: shapes written")
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"current_density: {text}", flush=True)


# Limits and layer order from the technology LEF

def read_limits(technology_lef):
    order = []
    kinds = {}
    limits = {}
    layer = None
    properties = False
    for number, line in enumerate(Path(technology_lef).read_text().splitlines(), 1):
        code = line.split("#")[0]
        words = code.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            properties = True
        elif properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            order.append(layer)
        elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise CheckError(f"{technology_lef} line {number}: DCCURRENTDENSITY form not parsed: {line.strip()}")
            limits[layer] = float(words[2])
    stack = [name for name in order if kinds.get(name) in ("ROUTING", "CUT")]
    return stack, kinds, limits


# Shapes of the supply net, with a coarse spatial index

class Shapes:
    def __init__(self):
        self.wires = {}
        self.vias = {}
        self.listed = {}

    def add(self, table, layer, item):
        if table is self.wires:
            self.listed.setdefault(layer, []).append(item)
        bins = table.setdefault(layer, {})
        _, x_low, y_low, x_high, y_high = item
        for column in range(int(x_low // BIN_UM), int(x_high // BIN_UM) + 1):
            for row in range(int(y_low // BIN_UM), int(y_high // BIN_UM) + 1):
                bins.setdefault((column, row), []).append(item)

    def near(self, table, layer, x, y, reach=0.0):
        bins = table.get(layer, {})
        found = []
        for column in range(int((x - reach) // BIN_UM), int((x + reach) // BIN_UM) + 1):
            for row in range(int((y - reach) // BIN_UM), int((y + reach) // BIN_UM) + 1):
                found += bins.get((column, row), [])
        return found


def read_shapes(path):
    shapes = Shapes()
    counts = {"wire": 0, "via": 0}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            kind, layer, cuts = fields[0], fields[1], int(fields[2])
            box = [float(value) for value in fields[3:7]]
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number} is not parsed: {line.strip()}")
        if len(fields) != 7 or kind not in ("wire", "via") or box[0] > box[2] or box[1] > box[3]:
            raise CheckError(f"{path} line {number} is not parsed: {line.strip()}")
        item = (cuts, *box)
        shapes.add(shapes.wires if kind == "wire" else shapes.vias, layer, item)
        counts[kind] += 1
    if counts["wire"] == 0:
        raise CheckError(f"{path} holds no wire of the net")
    say(f"{counts['wire']} wires and {counts['via']} vias read from {path}")
    return shapes


def inside(item, x, y, slack=1e-3):
    _, x_low, y_low, x_high, y_high = item
    return x_low - slack <= x <= x_high + slack and y_low - slack <= y <= y_high + slack


def wire_width(shapes, layer, x0, y0, x1, y1):
    widths = []
    for item in shapes.near(shapes.wires, layer, x0, y0):
        if inside(item, x0, y0) and inside(item, x1, y1):
            _, x_low, y_low, x_high, y_high = item
            if abs(y1 - y0) <= abs(x1 - x0):
                widths.append(y_high - y_low)
            else:
                widths.append(x_high - x_low)
    return max(widths) if widths else None


def on_wire(shapes, layer, x, y):
    return any(inside(item, x, y) for item in shapes.near(shapes.wires, layer, x, y))


def via_cuts(shapes, cut_layer, points):
    best = None
    for x, y in points:
        for item in shapes.near(shapes.vias, cut_layer, x, y):
            if inside(item, x, y):
                best = max(best or 0, item[0])
    if best is not None:
        return best

    # Take the nearest via within reach
    # The drop analysis puts a via's two nodes on the node grids of its layers, which can lie a few um off the via itself.
    nearest = None
    for x, y in points:
        for item in shapes.near(shapes.vias, cut_layer, x, y, VIA_REACH_UM):
            _, x_low, y_low, x_high, y_high = item
            distance = math.hypot((x_low + x_high) / 2 - x, (y_low + y_high) / 2 - y)
            if distance <= VIA_REACH_UM and (nearest is None or distance < nearest[0]):
                nearest = (distance, item[0])
    return nearest[1] if nearest else None


def dump_shapes(database, net, output, limit):
    script = output.with_suffix(".py")
    script.write_text(SHAPE_DUMP)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", str(script), str(database), net, str(output)]
    say(f"reading the shapes of {net} from {database}")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"reading {database} timed out after {limit} s")
    if result.returncode != 0 or "current_density: shapes written" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise CheckError(f"reading the shapes from {database} failed (exit {result.returncode})")


# Worst-case supply current of the block

def supply_current(report_path, factor):
    try:
        report = json.loads(Path(report_path).read_text())
        power_mw = float(report["figures"]["power_mw"])
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{report_path} gives no power_mw with its power check: {error!r}")
    corner = None
    for item in items:
        found = re.search(r"corner (\S+)", str(item.get("text", "")))
        if item.get("name") == "total" and found:
            corner = found.group(1)
    volts = re.search(r"_(\d+)p(\d+)V_", corner or "")
    if volts is None:
        raise CheckError(f"{report_path} names no corner with a supply voltage for power_mw")
    supply_v = float(f"{volts.group(1)}.{volts.group(2)}")
    block_ma = power_mw / supply_v
    worst_ma = block_ma * factor
    say(f"block current {power_mw:.2f} mW / {supply_v:.2f} V = {block_ma:.2f} mA at {corner}, "
        f"times {factor} for the fast corner = {worst_ma:.2f} mA")
    return block_ma, worst_ma


def corner_factor(arguments):
    """The fast corner's current over the report corner's, given or read from corner_current.tcl's table."""
    if arguments.corner_factor is not None:
        factor = arguments.corner_factor
    elif arguments.corner_factor_file:
        values = {}
        try:
            lines = Path(arguments.corner_factor_file).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"no corner factor: {error}")
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2:
                raise CheckError(f"{arguments.corner_factor_file} line {number} is not parsed: {line!r}")
            try:
                values[fields[0]] = float(fields[1])
            except ValueError:
                raise CheckError(f"{arguments.corner_factor_file} line {number} is not parsed: {line!r}")
        if "factor" not in values:
            raise CheckError(f"{arguments.corner_factor_file} gives no factor")
        factor = values["factor"]
        say(f"corner factor {factor:.4f} from {arguments.corner_factor_file}")
    else:
        raise CheckError("--straps needs --corner-factor or --corner-factor-file")
    if not 1.0 <= factor <= 3.0:
        raise CheckError(f"corner factor {factor} is outside 1 to 3, so the fast corner's current is not above the report's")
    return factor


def read_segments(currents):
    with open(currents, newline="") as handle:
        rows = csv.reader(line for line in handle if not line.startswith("#"))
        header = [column.strip() for column in next(rows, [])]
        if header != SEGMENT_COLUMNS:
            raise CheckError(f"{currents} has the columns {header}, and only {SEGMENT_COLUMNS} are parsed")
        for number, row in enumerate(rows, 2):
            if len(row) != len(SEGMENT_COLUMNS):
                raise CheckError(f"{currents} line {number} is not parsed: {','.join(row)}")
            try:
                yield (number, row[0].strip(), float(row[1]), float(row[2]),
                       row[3].strip(), float(row[4]), float(row[5]), abs(float(row[6])) * 1000.0)
            except ValueError:
                raise CheckError(f"{currents} line {number} is not parsed: {','.join(row)}")


def largest_window(taps, length):
    best = (0.0, None)
    total = 0.0
    first = 0
    for position, current_ma in taps:
        total += current_ma
        while taps[first][0] < position - length:
            total -= taps[first][1]
            first += 1
        if total > best[0]:
            best = (total, taps[first][0])
    return best


# TopMetal1 straps and the vias under them at the worst-case current

def judge_straps(currents, net, shapes, stack, limits, report_path, feed_pitch, factor):
    block_ma, worst_ma = supply_current(report_path, factor)
    straps = shapes.listed.get(STRAP_LAYER, [])
    if not straps:
        raise CheckError(f"{net} has no {STRAP_LAYER} strap")
    level = stack.index(STRAP_LAYER)
    top_via, lower_layer, lower_via = stack[level - 1], stack[level - 2], stack[level - 3]
    upper_via = stack[level + 1] if level + 1 < len(stack) else None
    for layer in (STRAP_LAYER, top_via, lower_via, upper_via):
        if layer is not None and layer not in limits:
            raise CheckError(f"{layer} has no DCCURRENTDENSITY")

    # Collect the taps of each strap and the via currents below
    taps = {index: [] for index in range(len(straps))}
    vias = {top_via: [], lower_via: []}
    tap_total = 0.0
    for number, layer0, x0, y0, layer1, x1, y1, current_ma in read_segments(currents):
        pair = {layer0, layer1}
        if pair == {lower_layer, STRAP_LAYER}:
            x, y = (x0, y0) if layer0 == STRAP_LAYER else (x1, y1)
            holder = [index for index, item in enumerate(straps) if inside(item, x, y)]
            if not holder:
                raise CheckError(f"{currents} line {number}: {top_via} node ({x}, {y}) is on no {STRAP_LAYER} strap")
            _, x_low, y_low, x_high, y_high = straps[holder[0]]
            along = y if y_high - y_low >= x_high - x_low else x
            taps[holder[0]].append((along, current_ma))
            vias[top_via].append((current_ma, top_via, [(x0, y0), (x1, y1)], number))
            tap_total += current_ma
        elif pair == {stack[level - 4], lower_layer}:
            vias[lower_via].append((current_ma, lower_via, [(x0, y0), (x1, y1)], number))
    if tap_total <= 0.0:
        raise CheckError(f"{currents} holds no current from {STRAP_LAYER} into {lower_layer}")

    # Check that the file holds the whole block current
    say(f"{sum(len(found) for found in taps.values())} {top_via} taps on {len(straps)} {STRAP_LAYER} straps "
        f"carry {tap_total:.2f} mA in {currents.name}")
    if abs(tap_total - block_ma) > 0.05 * block_ma:
        raise CheckError(f"the taps carry {tap_total:.2f} mA and the block draws {block_ma:.2f} mA at its corner")
    scale = worst_ma / tap_total

    # Bound each strap's current between feeds
    # With feeds at most one pitch apart and each strap end within a pitch of one, no strap point carries more than the taps in one pitch, whatever the feed positions are.
    results = []
    strap_worst = None
    feed_worst = None
    for index, item in enumerate(straps):
        _, x_low, y_low, x_high, y_high = item
        width = min(x_high - x_low, y_high - y_low)
        found = sorted(taps[index])
        if not found:
            say(f"{STRAP_LAYER} strap ({x_low}, {y_low}) to ({x_high}, {y_high}) has no tap")
            continue
        strap_ma, start = largest_window(found, feed_pitch)
        feed_ma, _ = largest_window(found, 2 * feed_pitch)
        strap_ma *= scale
        feed_ma *= scale
        allowed = limits[STRAP_LAYER] * width
        across, along = ("x", "y") if y_high - y_low >= x_high - x_low else ("y", "x")
        middle = (x_low + x_high) / 2 if across == "x" else (y_low + y_high) / 2
        where = f"strap at {across} = {middle:.2f} um, {along} = {start:.1f} to {start + feed_pitch:.1f} um"
        if strap_worst is None or strap_ma / allowed > strap_worst[0]:
            strap_worst = (strap_ma / allowed, strap_ma, allowed, f"{width:.3f} um", where)
        if feed_worst is None or feed_ma > feed_worst[0]:
            feed_worst = (feed_ma, f"strap at {across} = {middle:.2f} um")
    results.append((STRAP_LAYER, strap_worst))

    # Judge the via arrays at the scaled current
    for layer in (top_via, lower_via):
        worst = None
        for current_ma, cut_layer, points, number in vias[layer]:
            cuts = via_cuts(shapes, cut_layer, points)
            if cuts is None:
                raise CheckError(f"{currents} line {number}: no {cut_layer} via of {net} near {points}")
            allowed = limits[cut_layer] * cuts
            ratio = current_ma * scale / allowed
            if worst is None or ratio > worst[0]:
                worst = (ratio, current_ma * scale, allowed, f"{cuts} cuts", f"line {number}")
        if worst is None:
            raise CheckError(f"{currents} holds no {layer} segment")
        results.append((layer, worst))

    # Report and judge
    if upper_via is not None:
        feed_ma, where = feed_worst
        cuts = math.ceil(feed_ma / limits[upper_via])
        say(f"chip feed  worst {feed_ma:.4f} mA through one {upper_via} crossing ({where}), which needs "
            f"{cuts} {'cut' if cuts == 1 else 'cuts'} at {limits[upper_via]} mA per cut (required of the chip, not judged)")
    for layer, (ratio, current_ma, allowed, amount, where) in results:
        say(f"{layer:10s} worst {current_ma:.4f} mA against {allowed:.4f} mA ({amount}), "
            f"{100 * ratio:.1f}% of the limit, {where}")
    over = [layer for layer, worst in results if worst[0] > 1.0]
    for layer in over:
        say(f"{layer} is over its limit at the worst-case current")
    return not over


def main():
    parser = argparse.ArgumentParser(description="Judge supply currents against the technology LEF's DC limits")
    parser.add_argument("currents", help="NET.current.csv with each segment's current in amperes")
    parser.add_argument("--net", help="supply net, by default the file name up to its first dot")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="database that the currents were computed on, for wire widths and via cuts")
    source.add_argument("--shapes", help="shape table written by an earlier run")
    parser.add_argument("--straps", metavar="REPORT_JSON",
                        help="also judge the straps and the vias under them at the worst-case current from this report")
    parser.add_argument("--feed-pitch", type=float, default=FEED_PITCH_UM,
                        help="largest distance in um between the chip's feeds along a strap")
    factor = parser.add_mutually_exclusive_group()
    factor.add_argument("--corner-factor", type=float,
                        help="fast-corner supply current over that of the report's corner")
    factor.add_argument("--corner-factor-file",
                        help="the same, from the table that corner_current.tcl writes")
    parser.add_argument("--build", default=str(ROOT / "build/checks/current"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            raise CheckError("FLOW_HOME is not set")
        technology_lef = Path(flow) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
        currents = Path(arguments.currents)
        for file in (technology_lef, currents):
            if not file.is_file():
                raise CheckError(f"{file} is missing")
        net = arguments.net or currents.name.split(".")[0]

        # Read the limits
        stack, kinds, limits = read_limits(technology_lef)
        say("limits from " + technology_lef.name + ": " +
            ", ".join(f"{layer} {value} mA/{'cut' if kinds[layer] == 'CUT' else 'um'}" for layer, value in limits.items()))

        # Read the shapes of the net
        if arguments.db:
            if shutil.which("openroad") is None:
                raise CheckError("tool openroad is missing")
            database = Path(arguments.db)
            if not database.is_file():
                raise CheckError(f"{database} is missing")
            build = Path(arguments.build)
            build.mkdir(parents=True, exist_ok=True)
            shapes_path = build / f"{net}.shapes.tsv"
            dump_shapes(database.resolve(), net, shapes_path, arguments.timeout)
        else:
            shapes_path = Path(arguments.shapes)
            if not shapes_path.is_file():
                raise CheckError(f"{shapes_path} is missing")
        shapes = read_shapes(shapes_path)

        # Judge every segment
        say(f"reading {currents} for net {net}")
        worst = {}
        over = []
        segments = 0
        pin_links = {}
        with open(currents, newline="") as handle:
            rows = csv.reader(line for line in handle if not line.startswith("#"))
            header = [column.strip() for column in next(rows, [])]
            if header != SEGMENT_COLUMNS:
                raise CheckError(f"{currents} has the columns {header}, and only {SEGMENT_COLUMNS} are parsed")
            for number, row in enumerate(rows, 2):
                if len(row) != len(SEGMENT_COLUMNS):
                    raise CheckError(f"{currents} line {number} is not parsed: {','.join(row)}")
                try:
                    layer0, layer1 = row[0].strip(), row[3].strip()
                    x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                    current_ma = abs(float(row[6])) * 1000.0
                except ValueError:
                    raise CheckError(f"{currents} line {number} is not parsed: {','.join(row)}")
                if layer0 not in stack or layer1 not in stack:
                    raise CheckError(f"{currents} line {number}: unknown layer in {','.join(row)}")
                segments += 1
                if layer0 == layer1:
                    where = layer0
                    width = wire_width(shapes, layer0, x0, y0, x1, y1)
                    # Leave out segments with an end off the net's wires.
                    # The drop analysis models cell and macro supply pins as wires of their own, and their current is the cells' business.
                    if width is None and not (on_wire(shapes, layer0, x0, y0) and on_wire(shapes, layer0, x1, y1)):
                        count, largest = pin_links.get(layer0, (0, 0.0))
                        pin_links[layer0] = (count + 1, max(largest, current_ma))
                        continue
                    if width is None or width <= 0:
                        raise CheckError(f"{currents} line {number}: no {layer0} wire of {net} holds the segment "
                                         f"({x0}, {y0}) to ({x1}, {y1})")
                    if where not in limits:
                        raise CheckError(f"{where} has no DCCURRENTDENSITY in {technology_lef.name}")
                    allowed = limits[where] * width
                    amount = f"{width:.3f} um"
                else:
                    low, high = sorted((stack.index(layer0), stack.index(layer1)))
                    cuts_between = [name for name in stack[low + 1:high] if kinds.get(name) == "CUT"]
                    if len(cuts_between) != 1:
                        raise CheckError(f"{currents} line {number}: {layer0} to {layer1} is not one via layer")
                    where = cuts_between[0]
                    cuts = via_cuts(shapes, where, [(x0, y0), (x1, y1)])
                    if cuts is None:
                        raise CheckError(f"{currents} line {number}: no {where} via of {net} near "
                                         f"({x0}, {y0}) and ({x1}, {y1})")
                    if where not in limits:
                        raise CheckError(f"{where} has no DCCURRENTDENSITY in {technology_lef.name}")
                    allowed = limits[where] * cuts
                    amount = f"{cuts} cuts"
                ratio = current_ma / allowed
                if where not in worst or ratio > worst[where][0]:
                    worst[where] = (ratio, current_ma, allowed, amount, number)
                if ratio > 1.0:
                    over.append((ratio, where, current_ma, allowed, amount, number))
        if segments == 0:
            raise CheckError(f"{currents} holds no segment")
    except CheckError as error:
        say(str(error))
        print("current_density: FAIL")
        return 1

    # Report the worst segment of each layer
    left_out = sum(count for count, _ in pin_links.values())
    say(f"{segments - left_out} wire and via segments of {net} judged")
    for layer, (count, largest) in pin_links.items():
        say(f"{count} {layer} segments inside or into cell and macro supply pins left out, the largest carrying {largest:.4f} mA")
    for where in stack:
        if where in worst:
            ratio, current_ma, allowed, amount, number = worst[where]
            say(f"{where:10s} worst {current_ma:.4f} mA against {allowed:.4f} mA ({amount}), "
                f"{100 * ratio:.1f}% of the limit, line {number}")
    if over:
        over.sort(reverse=True)
        for ratio, where, current_ma, allowed, amount, number in over[:10]:
            say(f"over the limit: {where} line {number}, {current_ma:.4f} mA against {allowed:.4f} mA ({amount})")
        say(f"{len(over)} segments over their limit")

    # Judge the straps at the worst-case current
    straps_passed = True
    if arguments.straps:
        try:
            arguments.corner_factor = corner_factor(arguments)
        except CheckError as error:
            say(str(error))
            print("current_density: FAIL")
            return 1
        say(f"judging the {STRAP_LAYER} straps of {net}, fed at most {arguments.feed_pitch:g} um apart")
        try:
            straps_passed = judge_straps(currents, net, shapes, stack, limits, arguments.straps,
                                         arguments.feed_pitch, arguments.corner_factor)
        except CheckError as error:
            say(str(error))
            straps_passed = False
    if over or not straps_passed:
        print("current_density: FAIL")
        return 1
    print("current_density: PASS")
    return 0


def guarded():
    try:
        return main()
    except Exception as error:
        print(f"current_density: stopped by an unexpected error: {error!r}")
        print("current_density: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(guarded())
