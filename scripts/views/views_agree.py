#!/usr/bin/env python3
# Hand-off view agreement

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
INTERFACE_DOC = os.path.join(ROOT, "doc", "interface.rst")
FLOORPLAN_DOC = os.path.join(ROOT, "doc", "floorplan.rst")
LIMITS = os.path.join(ROOT, "signoff", "btf.limits.toml")
DESIGN = os.path.join(ROOT, "design.json")

# Outline frozen at RTL freeze, die in um
OUTLINE_UM = (2179.20, 1372.14)

# Half a database unit of the 1 nm grid
GEOMETRY_TOLERANCE_UM = 0.0005

# Die area boundary (DIEAREA in the kit's layer map)
DIEAREA_LAYER = (189, 4)

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = ("slow", "typ", "fast")
EDGES = ("left", "bottom", "right", "top")

# Model arcs against STA, in ns
TOLERANCE_FRACTION = 0.02
TOLERANCE_NS = 0.020
ARCS = (
    ("drn_data[5]", "output"),
    ("exc_valid", "output"),
    ("s_axi_rdata[0]", "output"),
    ("adc_data[3]", "setup"),
    ("adc_data[3]", "hold"),
    ("s_axi_awaddr[2]", "setup"),
)
TIMING_TYPES = {"output": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}

# Scan shift arcs: a chain of clk and the chain of axi_aclk, each with its own clock
SHIFT_ARCS = (
    ("scan_in[0]", "setup", "clk"),
    ("scan_in[0]", "hold", "clk"),
    ("scan_out[0]", "output", "clk"),
    ("scan_in[7]", "setup", "axi_aclk"),
    ("scan_in[7]", "hold", "axi_aclk"),
    ("scan_out[7]", "output", "axi_aclk"),
)

# Functional mode holds these low, scan shift high
MODE_TIES = {"func": {"scan_en": 0, "scan_mode": 0}, "shift": {"scan_en": 1, "scan_mode": 1}}

# Timing models by mode: file name and mode
MODELS = tuple((corner, f"{{top}}_{corner}.lib", "func") for corner in CORNERS) + \
    tuple((f"shift_{corner}", f"{{top}}_shift_{corner}.lib", "shift") for corner in CORNERS)

# AXI4-Lite slave signals by channel: name, direction, width ("address", "data", "strobe" or bits)
AXI_LITE = (
    ("awaddr", "in", "address"), ("awprot", "in", 3), ("awvalid", "in", 1), ("awready", "out", 1),
    ("wdata", "in", "data"), ("wstrb", "in", "strobe"), ("wvalid", "in", 1), ("wready", "out", 1),
    ("bresp", "out", 2), ("bvalid", "out", 1), ("bready", "in", 1),
    ("araddr", "in", "address"), ("arprot", "in", 3), ("arvalid", "in", 1), ("arready", "out", 1),
    ("rdata", "out", "data"), ("rresp", "out", 2), ("rvalid", "out", 1), ("rready", "in", 1),
)

DIRECTIONS = {"in": "input", "out": "output", "inout": "inout",
              "input": "input", "output": "output"}


def say(text):
    print(f"views_agree: {text}", flush=True)


class Unparsed(Exception):
    pass


# Specification

def rst_section(path, title):
    with open(path) as source:
        lines = source.read().splitlines()
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later].strip() and re.fullmatch(r"[-=~]{3,}", lines[later + 1].strip()):
                    end = later
                    break
            return lines[index + 2:end]
    raise Unparsed(f"{os.path.relpath(path, ROOT)} has no section '{title}'")


# Read the first list-table of a section, header row first
def list_table(lines, where):
    start = next((i for i, line in enumerate(lines) if line.strip() == ".. list-table::"), None)
    if start is None:
        raise Unparsed(f"{where} has no list-table")
    rows = []
    cell_indent = None
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped:
            continue
        indent = len(line) - len(line.lstrip())
        if stripped.startswith(":") and not rows:
            continue
        if stripped.startswith("* -"):
            rows.append([stripped[3:].strip()])
            cell_indent = indent + 2
        elif stripped == "-" or stripped.startswith("- "):
            if not rows or indent != cell_indent:
                raise Unparsed(f"{where}: cannot place the cell '{stripped}'")
            rows[-1].append(stripped[1:].strip())
        elif rows and cell_indent is not None and indent > cell_indent:
            rows[-1][-1] = (rows[-1][-1] + " " + stripped).strip()
        elif rows and indent <= 2:
            break
        else:
            raise Unparsed(f"{where}: unparsed line '{stripped}'")
    if not rows:
        raise Unparsed(f"{where}: the list-table has no rows")
    return rows


# Read direction, width and clock of every port
# A lane count that is given replaces the table's, so that the four-lane derivative is held to the same table.
def spec_ports(lanes=None):
    section = rst_section(INTERFACE_DOC, "Ports")
    found = re.search(r"``LANES`` is (\d+)", " ".join(section))
    if not found:
        raise Unparsed("the Ports section does not give LANES")
    constants = {"LANES": int(found.group(1))}
    if lanes is not None:
        say(f"LANES is {lanes} as given, the interface table gives {constants['LANES']}")
        constants["LANES"] = lanes
    rows = list_table(section, "the interface port table")
    if rows[0] != ["Port", "Dir", "Width", "Clock", "Function"]:
        raise Unparsed(f"the interface port table has the header {rows[0]}")
    ports = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise Unparsed(f"port table row {row} has {len(row)} cells")
        name_cell, direction, width, clock, function = row
        single = re.fullmatch(r"``([a-z][a-z0-9_]*)``", name_cell)
        group = re.fullmatch(r"``([a-z][a-z0-9_]*_)\*``", name_cell)
        if single and direction in ("in", "out") and width:
            product = re.fullmatch(r"(\d+)(?: x ([A-Z_]+))?", width)
            if not product or (product.group(2) and product.group(2) not in constants):
                raise Unparsed(f"port table row {name_cell}: width '{width}' is not understood")
            bits = int(product.group(1)) * (constants[product.group(2)] if product.group(2) else 1)
            ports[single.group(1)] = {"direction": direction, "width": bits, "clock": clock}
        elif group and not direction and not width and "AXI4-Lite slave" in function:
            address = re.search(r"(\d+)-bit address", function)
            data = re.search(r"(\d+)-bit data", function)
            if not address or not data:
                raise Unparsed(f"port table row {name_cell}: no address or data width in '{function}'")
            sizes = {"address": int(address.group(1)), "data": int(data.group(1)),
                     "strobe": int(data.group(1)) // 8}
            for signal, signal_direction, signal_width in AXI_LITE:
                bits = sizes[signal_width] if isinstance(signal_width, str) else signal_width
                ports[group.group(1) + signal] = {"direction": signal_direction, "width": bits, "clock": clock}
        else:
            raise Unparsed(f"port table row {row} is not understood")
    return ports


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = name
        else:
            for index in range(port["width"]):
                bits[f"{name}[{index}]"] = name
    return bits


# Read the edge of every port bit
def spec_edges(ports):
    section = rst_section(FLOORPLAN_DOC, "Pins")
    rows = list_table(section, "the floorplan pin table")
    if rows[0][:2] != ["Ports", "Edge"]:
        raise Unparsed(f"the floorplan pin table has the header {rows[0]}")
    bits = port_bits(ports)
    edges = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]) or row[1] not in EDGES:
            raise Unparsed(f"floorplan pin row {row} is not understood")
        selected = []
        for token in re.findall(r"``([^`]+)``", row[0]):
            bus_range = re.fullmatch(r"([a-z][a-z0-9_]*)\[(\d+):(\d+)\]", token)
            if bus_range and bus_range.group(1) in ports:
                high, low = int(bus_range.group(2)), int(bus_range.group(3))
                selected += [f"{bus_range.group(1)}[{index}]" for index in range(low, high + 1)]
            elif token in ports:
                selected += [bit for bit, port in bits.items() if port == token]
            elif token.endswith("*") and any(port.startswith(token[:-1]) for port in ports):
                selected += [bit for bit, port in bits.items() if port.startswith(token[:-1])]
            elif re.fullmatch(r"[a-z]", token):
                # A single letter is an index variable (lane ``l``), not a port
                continue
            else:
                raise Unparsed(f"floorplan pin row '{row[0]}': '{token}' names no port")
        if not selected:
            raise Unparsed(f"floorplan pin row '{row[0]}' selects no port")
        for bit in selected:
            if bit not in bits:
                raise Unparsed(f"floorplan pin row '{row[0]}' names {bit}, which is no port bit")
            if edges.get(bit, row[1]) != row[1]:
                raise Unparsed(f"{bit} is given both the {edges[bit]} and the {row[1]} edge")
            edges[bit] = row[1]
    missing = sorted(set(bits) - set(edges))
    if missing:
        raise Unparsed(f"the floorplan pin table gives no edge for {len(missing)} port bits, e.g. {missing[:3]}")
    return edges


# The die area goal is needed only against the frozen outline
def spec_limits(path, need_area=True):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    area = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if (need_area or area) and (len(area) != 1 or "min" not in area[0] or "max" not in area[0]):
        raise Unparsed(f"{os.path.relpath(path, ROOT)} gives no single die_area_um2 goal with min and max")
    clocks = {clock["name"]: clock["period_ns"] for clock in limits["timing"]["clock"]
              if "func" in clock.get("modes", []) and clock["name"] != "*"}
    every_port = [port for port in limits["timing"]["port"] if port.get("name") == "*" and "load_ff" in port]
    if not clocks or len(every_port) != 1:
        raise Unparsed("the limits give no functional clocks or no load for every port")
    shift = [clock["period_ns"] for clock in limits["timing"]["clock"]
             if "shift" in clock.get("modes", []) and clock["name"] == "*"]
    if len(shift) != 1:
        raise Unparsed("the limits give no single shift period for every clock")
    return {"area": (area[0]["min"], area[0]["max"]) if area else None, "clocks": clocks,
            "shift_clocks": {name: shift[0] for name in clocks},
            "load_pf": every_port[0]["load_ff"] / 1000.0}


def given_outline(text):
    try:
        width, height = (float(value) for value in text.split(","))
    except ValueError:
        raise Unparsed(f"outline '{text}' is not WIDTH,HEIGHT in um")
    return (width, height)


# Views

def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Fold bits into ports with direction and width
def group_bits(bits, where):
    ports = {}
    indices = {}
    for bit, direction in bits.items():
        name, index = bus_of(bit)
        entry = ports.setdefault(name, {"directions": set(), "width": 0})
        entry["directions"].add(direction)
        if index is not None:
            indices.setdefault(name, set()).add(index)
    folded = {}
    for name, entry in ports.items():
        if name in indices:
            width = len(indices[name])
            if indices[name] != set(range(width)):
                raise Unparsed(f"{where}: bus {name} has bits {min(indices[name])} to {max(indices[name])} with gaps")
        else:
            width = 1
        if len(entry["directions"]) != 1:
            raise Unparsed(f"{where}: port {name} has bits of several directions")
        folded[name] = {"direction": entry["directions"].pop(), "width": width}
    return folded


def lef_tokens(path):
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield token


def parse_lef(path):
    tokens = list(lef_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    macros = []
    while position < len(tokens):
        token = take()
        if token != "MACRO":
            continue
        macro = {"name": take(), "size": None, "origin": (0.0, 0.0), "pins": {}}
        macros.append(macro)
        while True:
            token = take()
            if token == "END":
                if take() != macro["name"]:
                    raise Unparsed(f"{path}: macro {macro['name']} is not closed")
                break
            if token == "SIZE":
                width, by, height, end = take(), take(), take(), take()
                if by != "BY" or end != ";":
                    raise Unparsed(f"{path}: SIZE statement is not understood")
                macro["size"] = (float(width), float(height))
            elif token == "ORIGIN":
                x, y = float(take()), float(take())
                skip_statement()
                macro["origin"] = (x, y)
            elif token == "OBS":
                while take() != "END":
                    pass
            elif token == "PIN":
                pin = {"name": take(), "direction": None, "use": "SIGNAL", "shapes": []}
                if pin["name"] in macro["pins"]:
                    raise Unparsed(f"{path}: pin {pin['name']} is given twice")
                macro["pins"][pin["name"]] = pin
                while True:
                    token = take()
                    if token == "END":
                        if take() != pin["name"]:
                            raise Unparsed(f"{path}: pin {pin['name']} is not closed")
                        break
                    if token == "DIRECTION":
                        pin["direction"] = take().lower()
                        skip_statement()
                    elif token == "USE":
                        pin["use"] = take().upper()
                        skip_statement()
                    elif token == "PORT":
                        layer = None
                        while True:
                            token = take()
                            if token == "END":
                                break
                            if token == "LAYER":
                                layer = take()
                                skip_statement()
                            elif token in ("RECT", "POLYGON"):
                                values = []
                                while (token := take()) != ";":
                                    if token == "MASK":
                                        take()
                                    else:
                                        values.append(float(token))
                                xs, ys = values[0::2], values[1::2]
                                if layer is None or len(xs) < 2:
                                    raise Unparsed(f"{path}: pin {pin['name']} has a shape without a layer")
                                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                            else:
                                skip_statement()
                    else:
                        skip_statement()
            else:
                skip_statement()
    if len(macros) != 1:
        raise Unparsed(f"{path} holds {len(macros)} macros, one expected")
    return macros[0]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


# Parse Liberty into nested groups of (kind, arguments, attributes, groups)
def parse_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token[1:-1] if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    position = 0

    def block(top=False):
        nonlocal position
        attributes = {}
        groups = []
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return attributes, groups
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, []).append(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = block()
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise Unparsed(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        if not top:
            raise Unparsed(f"{path} ends inside a group")
        return attributes, groups

    if len(tokens) < 4 or tokens[0] != "library":
        raise Unparsed(f"{path} is no Liberty library")
    attributes, groups = block(top=True)
    if not groups:
        raise Unparsed(f"{path} holds no library group")
    return groups[0]


def liberty_cell(library, name, path):
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [name]]
    if len(cells) != 1:
        raise Unparsed(f"{path} holds {len(cells)} cells named {name}, one expected")
    return cells[0]


def first(attributes, name, default=None):
    values = attributes.get(name)
    return values[0] if values else default


# Collect signal bits, their pin groups and the supplies
def liberty_pins(library, cell, path):
    types = {}
    for group in library[3]:
        if group[0] == "type" and group[1]:
            types[group[1][0]] = {key: int(first(group[2], key, -1)) for key in ("bit_width", "bit_from", "bit_to")}
    bits = {}
    pins = {}
    supplies = {}
    for group in cell[3]:
        kind, arguments, attributes, children = group
        if kind == "pg_pin":
            supplies[arguments[0]] = "pg_pin"
        elif kind == "pin":
            for name in arguments:
                if name in SUPPLY_PINS:
                    supplies[name] = f"pin, direction {first(attributes, 'direction')}"
                    continue
                bits[name] = DIRECTIONS.get(first(attributes, "direction"), first(attributes, "direction"))
                pins[name] = group
        elif kind == "bus":
            bus_type = types.get(first(attributes, "bus_type"))
            if bus_type is None:
                raise Unparsed(f"{path}: bus {arguments[0]} has no known bus_type")
            low, high = sorted((bus_type["bit_from"], bus_type["bit_to"]))
            if high - low + 1 != bus_type["bit_width"]:
                raise Unparsed(f"{path}: bus type of {arguments[0]} has an inconsistent width")
            bus_direction = first(attributes, "direction")
            members = set()
            for child in children:
                if child[0] != "pin":
                    continue
                for member in child[1]:
                    name, index = bus_of(member)
                    if index is None:
                        index = int(member) if member.isdigit() else None
                        name = arguments[0]
                    if name != arguments[0] or index is None or not low <= index <= high:
                        raise Unparsed(f"{path}: bus {arguments[0]} holds the pin {member}")
                    bit = f"{name}[{index}]"
                    direction = first(child[2], "direction", bus_direction)
                    bits[bit] = DIRECTIONS.get(direction, direction)
                    pins[bit] = child
                    members.add(index)
            for index in range(low, high + 1):
                if index not in members:
                    bits[f"{arguments[0]}[{index}]"] = DIRECTIONS.get(bus_direction, bus_direction)
    return bits, pins, supplies


def parse_netlist(path, module):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                      text, flags=re.S)
    if not match:
        raise Unparsed(f"{path} has no module {module}")
    header, body = match.group(2), match.group(3)
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg|signed)\s+)*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", re.S)
    ports = {}
    listed = []
    if re.search(r"\b(input|output|inout)\b", header):
        direction = None
        bounds = None
        for item in header.split(","):
            found = declaration.match(item.strip())
            if found:
                direction = found.group(1)
                bounds = (int(found.group(3)), int(found.group(4))) if found.group(2) else None
                name = found.group(5).strip()
            else:
                name = item.strip()
            if direction is None or not re.fullmatch(r"\\?[A-Za-z_][\w$]*", name):
                raise Unparsed(f"{path}: port item '{item.strip()}' is not understood")
            ports[name.lstrip("\\")] = (direction, bounds)
            listed.append(name.lstrip("\\"))
    else:
        listed = [name.strip().lstrip("\\") for name in header.split(",") if name.strip()]
        for statement in body.split(";"):
            found = declaration.match(statement.strip())
            if not found:
                continue
            bounds = (int(found.group(3)), int(found.group(4))) if found.group(2) else None
            for name in found.group(5).split(","):
                ports[name.strip().lstrip("\\")] = (found.group(1), bounds)
    if sorted(listed) != sorted(ports):
        raise Unparsed(f"{path}: the port list and the declarations of {module} differ")
    bits = {}
    for name, (direction, bounds) in ports.items():
        if bounds is None:
            bits[name] = direction
        else:
            for index in range(min(bounds), max(bounds) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def read_gds(path, top):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Unparsed(f"{path} has the top cells {tops}, {top} expected")
    cell = layout.top_cell()
    layer = layout.find_layer(*DIEAREA_LAYER)
    if layer is None:
        raise Unparsed(f"{path} has nothing on layer {DIEAREA_LAYER[0]}/{DIEAREA_LAYER[1]}")
    shapes = cell.shapes(layer).size()
    boundary = cell.dbbox_per_layer(layer)
    whole = cell.dbbox()
    return {"shapes": shapes,
            "boundary": (boundary.left, boundary.bottom, boundary.right, boundary.top),
            "whole": (whole.left, whole.bottom, whole.right, whole.top)}


# Comparisons

def compare_ports(label, found, expected, fail):
    problems = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            problems.append(f"lacks the port {name}")
        elif name not in expected:
            problems.append(f"has the port {name}, which the interface table does not list")
        else:
            want, have = expected[name], found[name]
            if DIRECTIONS[want["direction"]] != have["direction"]:
                problems.append(f"gives {name} the direction {have['direction']}, the table {DIRECTIONS[want['direction']]}")
            if want["width"] != have["width"]:
                problems.append(f"gives {name} {have['width']} bits, the table {want['width']}")
    for problem in problems:
        fail(f"{label} {problem}")
    if not problems:
        bits = sum(port["width"] for port in found.values())
        say(f"ok   {label}: {len(found)} ports, {bits} bits, names, directions and widths as the interface table")


def pin_edge(shapes, width, height):
    touched = set()
    for _, x0, y0, x1, y1 in shapes:
        if abs(x0) <= GEOMETRY_TOLERANCE_UM:
            touched.add("left")
        if abs(x1 - width) <= GEOMETRY_TOLERANCE_UM:
            touched.add("right")
        if abs(y0) <= GEOMETRY_TOLERANCE_UM:
            touched.add("bottom")
        if abs(y1 - height) <= GEOMETRY_TOLERANCE_UM:
            touched.add("top")
    return touched


# Interpolate a scalar or load-indexed table
def table_value(group, load_pf, templates, path):
    values = [float(value) for argument in group[2].get("values", [[]])[0] for value in argument.split(",")]
    if len(values) == 1:
        return values[0]
    template = templates.get(group[1][0] if group[1] else "")
    variable = first(template[2], "variable_1") if template else None
    index = group[2].get("index_1") or (template[2].get("index_1") if template else None)
    if variable != "total_output_net_capacitance" or not index or "index_2" in group[2]:
        raise Unparsed(f"{path}: table {group[0]} over '{variable}' is not handled")
    loads = [float(value) for value in index[0][0].split(",")]
    if len(loads) != len(values):
        raise Unparsed(f"{path}: table {group[0]} has {len(values)} values for {len(loads)} loads")
    for low in range(len(loads) - 1):
        if load_pf <= loads[low + 1] or low == len(loads) - 2:
            share = (load_pf - loads[low]) / (loads[low + 1] - loads[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise Unparsed(f"{path}: table {group[0]} cannot be interpolated")


def func_arcs(ports):
    """The functional arcs, each with the clock that the interface table gives its port."""
    return tuple((port, kind, ports[bus_of(port)[0]]["clock"]) for port, kind in ARCS)


def model_arcs(library, pins, limits, arcs, path):
    templates = {group[1][0]: group for group in library[3] if group[0] == "lu_table_template" and group[1]}
    load_unit = first(library[2], "capacitive_load_unit", ["1", "pf"])
    time_unit = first(library[2], "time_unit", "1ns")
    unit_pf = {"pf": 1.0, "ff": 0.001}.get(load_unit[1].lower())
    time_scale = {"1ns": 1.0, "1ps": 0.001, "10ps": 0.01, "100ps": 0.1}.get(time_unit)
    if unit_pf is None or time_scale is None:
        raise Unparsed(f"{path}: units {load_unit} and {time_unit} are not handled")
    load = limits["load_pf"] / (float(load_unit[0]) * unit_pf)
    found = {}
    for port, kind, clock in arcs:
        pin = pins.get(port)
        timings = [group for group in (pin[3] if pin else []) if group[0] == "timing"
                   and first(group[2], "related_pin") == clock
                   and first(group[2], "timing_type") == TIMING_TYPES[kind]]
        if len(timings) != 1:
            raise Unparsed(f"{path}: {port} has {len(timings)} {TIMING_TYPES[kind]} arcs from {clock}, one expected")
        tables = ("cell_rise", "cell_fall") if kind == "output" else ("rise_constraint", "fall_constraint")

        # Add the pin's own capacitance to the load, as STA does at the chip level
        # The model's output tables leave out the macro's own output net, which the pin capacitance stands for.
        total = load + float(first(pin[2], "capacitance", 0.0)) if kind == "output" else load
        for table, transition in zip(tables, ("rise", "fall")):
            groups = [group for group in timings[0][3] if group[0] == table]
            if len(groups) != 1:
                raise Unparsed(f"{path}: the {kind} arc of {port} has no {table}")
            found[(port, kind, transition)] = table_value(groups[0], total, templates, path) * time_scale
    return found


STA_SCRIPT = """\
read_db {db}
{liberty}
read_spef {spef}
{clocks}
set_propagated_clock [all_clocks]
{ties}
set_load {load} [all_outputs]
{delays}
{reports}
puts "views_agree_sta: done"
"""


# Measure the same arcs by STA on the routed block
# write_timing_model drops port delays, external loads, derates and source latency, so the STA sets
# zero port delays and no derate or uncertainty, and each slack converts directly into an arc value.
# The ports stay undriven because the views are written without set_driving_cell, which the model
# would otherwise fold into every arc and the chip would count twice.
def sta_arcs(args, limits, arcs, mode, build):
    library_folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lib")
    sram_folder = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    libraries = args.cell_liberty or [
        os.path.join(library_folder, "sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(sram_folder, "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")]
    for path in [args.db, args.spef] + libraries:
        if not os.path.isfile(path):
            raise Unparsed(f"STA input {path} is missing")

    periods = limits["clocks"] if mode == "func" else limits["shift_clocks"]
    clocks = "\n".join(f"create_clock -name {name} -period {period} [get_ports {name}]"
                       for name, period in periods.items())
    ties = "\n".join(f"set_case_analysis {value} [get_ports {name}]" for name, value in MODE_TIES[mode].items())
    delays = []
    reports = []
    for port, kind, clock in arcs:
        if clock not in periods:
            raise Unparsed(f"{port} is timed against {clock}, which the limits do not define")
        command = "set_output_delay" if kind == "output" else "set_input_delay"
        delays.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
        for transition in ("rise", "fall"):
            if kind == "output":
                select = f"-from [get_clocks {clock}] -{transition}_to [get_ports {{{port}}}] -path_delay max"
            else:
                side = "max" if kind == "setup" else "min"
                select = f"-{transition}_from [get_ports {{{port}}}] -to [get_clocks {clock}] -path_delay {side}"
            reports.append(
                f"foreach end [find_timing_paths {select} -group_path_count 1 -endpoint_path_count 1] {{\n"
                f"  puts \"views_agree_sta: arc {port} {kind} {transition} [get_property $end slack] "
                f"[get_full_name [get_property $end endpoint]]\"\n}}")
    script = STA_SCRIPT.format(
        db=args.db, spef=args.spef, liberty="\n".join(f"read_liberty {path}" for path in libraries),
        clocks=clocks, ties=ties, load=limits["load_pf"],
        delays="\n".join(dict.fromkeys(delays)), reports="\n".join(reports))
    script_path = os.path.join(build, f"views_agree_sta_{mode}.tcl")
    log_path = os.path.join(build, f"views_agree_sta_{mode}.log")
    with open(script_path, "w") as out:
        out.write(script)

    say(f"running STA of {mode} mode on {args.db} with {args.spef}, log {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), script_path],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.SubprocessError) as error:
        raise Unparsed(f"STA did not run ({error})")
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0 or "views_agree_sta: done" not in lines:
        raise Unparsed(f"STA ended with exit {result.returncode} before it was done, see {log_path}")

    # Convert slack with zero port delays and no uncertainty into arc values
    clock_of = {(port, kind): clock for port, kind, clock in arcs}
    found = {}
    for line in lines:
        match = re.fullmatch(r"views_agree_sta: arc (\S+) (\w+) (rise|fall) (\S+) (\S+)", line)
        if not match:
            continue
        port, kind, transition, slack, endpoint = match.groups()
        period = periods[clock_of[(port, kind)]]
        slack = float(slack)
        value = -slack if kind == "hold" else period - slack
        found[(port, kind, transition)] = (value, endpoint)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views agree with each other and the specification")
    parser.add_argument("views", help="folder with the hand-off views")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    parser.add_argument("--spef", help="slow-corner parasitics")
    parser.add_argument("--db", required=True, help="final database of the routed block")
    parser.add_argument("--cell-liberty", action="append", help="slow Liberty of the cells, default the kit's")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "views_agree"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--top", help="top cell of the views, by default the design file's top")
    parser.add_argument("--limits", default=LIMITS, help="sign-off limits, for the clocks, the port load and the die area")
    parser.add_argument("--lanes", type=int, help="lane count in place of the interface table's")
    parser.add_argument("--outline", help="die WIDTH,HEIGHT in um, by default the block's outline frozen at RTL freeze")
    args = parser.parse_args()

    if args.top:
        top = args.top
    else:
        with open(DESIGN) as source:
            top = json.load(source)["top"]
    args.lef = args.lef or os.path.join(args.views, f"{top}.lef")
    args.netlist = args.netlist or os.path.join(args.views, f"{top}.v")
    args.gds = args.gds or os.path.join(args.views, f"{top}.gds")
    args.spef = args.spef or os.path.join(args.views, f"{top}_slow.spef")
    liberties = {key: os.path.join(args.views, name.format(top=top)) for key, name, mode in MODELS}
    mode_of = {key: mode for key, name, mode in MODELS}
    for item in args.liberty:
        corner, _, path = item.partition("=")
        if corner not in liberties or not path:
            sys.exit(f"views_agree: --liberty wants MODEL=FILE with a model of {sorted(liberties)}")
        liberties[corner] = path
    os.makedirs(args.build, exist_ok=True)
    failures = []

    def fail(message):
        failures.append(message)
        say(f"FAIL {message}")

    def attempt(label, step):
        try:
            return step()
        except Exception as error:
            fail(f"{label}: {error}")
            return None

    # Read the specification
    say("reading the interface table, the floorplan pin table and the limits")
    ports = attempt("interface table", lambda: spec_ports(args.lanes))
    if ports is None:
        print("views_agree: FAIL")
        sys.exit(1)
    edges = attempt("floorplan pin table", lambda: spec_edges(ports))
    limits = attempt("limits", lambda: spec_limits(args.limits, need_area=args.outline is None))
    bits = sum(port["width"] for port in ports.values())
    say(f"specification: {len(ports)} ports, {bits} bits, {len(edges or {})} bits with an edge")

    # Take the outline
    outline = OUTLINE_UM if args.outline is None else attempt("outline", lambda: given_outline(args.outline))

    # Check the outline against the limits
    if limits and outline:
        area = outline[0] * outline[1]
        if limits["area"] is None:
            say(f"note {os.path.relpath(args.limits, ROOT)} gives no die_area_um2 goal, so the area of "
                f"{area:,.0f} um2 is held to none")
        else:
            low, high = limits["area"]
            if low <= area <= high:
                say(f"ok   outline {outline[0]:.2f} x {outline[1]:.2f} um, {area:,.0f} um2 within the goal {low:,} to {high:,}")
            else:
                fail(f"outline area {area:,.0f} um2 is outside the goal {low:,} to {high:,}")

    # Check the pins of the abstract
    say(f"reading {args.lef}")
    macro = attempt("LEF", lambda: parse_lef(args.lef))
    if macro:
        signal_bits = {name: DIRECTIONS.get(pin["direction"], pin["direction"])
                       for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, use in SUPPLY_PINS.items():
            pin = macro["pins"].get(name)
            if pin is None or pin["use"] != use or not pin["shapes"]:
                fail(f"LEF has no {name} pin with USE {use} and shapes")
        extra = sorted(name for name, pin in macro["pins"].items()
                       if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS)
        if extra:
            fail(f"LEF has the supply pins {extra} beyond {sorted(SUPPLY_PINS)}")
        if macro["name"] != top:
            fail(f"LEF macro is {macro['name']}, {top} expected")
        found = attempt("LEF", lambda: group_bits(signal_bits, "LEF"))
        if found is not None:
            compare_ports("LEF", found, ports, fail)

    # Compare the outline of the abstract and the layout
    if macro and outline:
        size = macro["size"]
        if size is None:
            fail("LEF has no SIZE")
        elif macro["origin"] != (0.0, 0.0):
            fail(f"LEF ORIGIN is {macro['origin']}, the pins are read as if it were 0 0")
        elif max(abs(size[0] - outline[0]), abs(size[1] - outline[1])) > GEOMETRY_TOLERANCE_UM:
            fail(f"LEF SIZE {size[0]} x {size[1]} um differs from the outline {outline[0]} x {outline[1]} um")
        else:
            say(f"ok   LEF SIZE {size[0]} x {size[1]} um equals the outline")
    say(f"reading {args.gds}")
    gds = attempt("GDS", lambda: read_gds(args.gds, top))
    if gds and outline:
        expected = (0.0, 0.0) + outline
        layer = f"{DIEAREA_LAYER[0]}/{DIEAREA_LAYER[1]}"
        if gds["shapes"] != 1:
            fail(f"GDS has {gds['shapes']} shapes on the die area layer {layer}, one expected")
        elif max(abs(a - b) for a, b in zip(gds["boundary"], expected)) > GEOMETRY_TOLERANCE_UM:
            fail(f"GDS boundary {gds['boundary']} differs from the outline {expected}")
        else:
            say(f"ok   GDS boundary on {layer} is (0, 0) to ({gds['boundary'][2]}, {gds['boundary'][3]}) um, equal to the outline and the LEF SIZE")
        outside = any(a < b - GEOMETRY_TOLERANCE_UM for a, b in zip(gds["whole"][:2], expected[:2])) or \
            any(a > b + GEOMETRY_TOLERANCE_UM for a, b in zip(gds["whole"][2:], expected[2:]))
        if outside:
            fail(f"GDS shapes reach {gds['whole']}, beyond the boundary")

    # Check every pin against its edge
    if macro and edges and macro["size"]:
        width, height = macro["size"]
        wrong = []
        for name, pin in sorted(macro["pins"].items()):
            if name in SUPPLY_PINS or name not in edges:
                continue
            touched = pin_edge(pin["shapes"], width, height)
            if touched != {edges[name]}:
                where = "the " + " and ".join(sorted(touched)) if touched else "no"
                wrong.append(f"{name} lies on {where} edge, the floorplan puts it on the {edges[name]} edge")
        for problem in wrong:
            fail(f"LEF pin {problem}")
        if not wrong:
            counts = {edge: sum(1 for name in macro["pins"] if edges.get(name) == edge) for edge in EDGES}
            say("ok   every LEF signal pin lies on its edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # Check the pins of each timing model
    models = {}
    for corner in liberties:
        path = liberties[corner]
        say(f"reading {path}")

        def read_model(path=path):
            library = parse_liberty(path)
            cell = liberty_cell(library, top, path)
            return library, cell, *liberty_pins(library, cell, path)

        model = attempt(f"Liberty {corner}", read_model)
        if model is None:
            continue
        library, cell, model_bits, pins, supplies = model
        models[corner] = (library, pins)
        found = attempt(f"Liberty {corner}", lambda: group_bits(model_bits, f"Liberty {corner}"))
        if found is not None:
            compare_ports(f"Liberty {corner}", found, ports, fail)
        if supplies:
            say(f"note Liberty {corner} declares the supplies as " +
                ", ".join(f"{name} ({kind})" for name, kind in sorted(supplies.items())))

    # Check the ports of the netlist
    say(f"reading {args.netlist}")
    netlist_bits = attempt("netlist", lambda: parse_netlist(args.netlist, top))
    if netlist_bits is not None:
        supplies = sorted(name for name in netlist_bits if name in SUPPLY_PINS)
        if supplies:
            say(f"note netlist has the supply ports {supplies}")
        found = attempt("netlist", lambda: group_bits({name: direction for name, direction in netlist_bits.items()
                                                       if name not in SUPPLY_PINS}, "netlist"))
        if found is not None:
            compare_ports("netlist", found, ports, fail)

    # Compare the slow model arcs of each mode with STA on the routed block
    for key, mode, arcs in (("slow", "func", func_arcs(ports)), ("shift_slow", "shift", SHIFT_ARCS)):
        if key not in models:
            fail(f"no {key} model to compare with STA")
            continue
        if not limits:
            continue
        library, pins = models[key]
        modelled = attempt(f"{key} model arcs", lambda: model_arcs(library, pins, limits, arcs, liberties[key]))
        measured = attempt(f"STA of {mode} mode", lambda: sta_arcs(args, limits, arcs, mode, args.build))
        if modelled and measured is not None:
            say(f"{mode} mode, model {os.path.basename(liberties[key])} against STA:")
            say(f"arcs at {limits['load_pf'] * 1000:.0f} fF load, tolerance {TOLERANCE_FRACTION:.0%} or {TOLERANCE_NS * 1000:.0f} ps, whichever is larger")
            for key, model_value in sorted(modelled.items()):
                port, kind, transition = key
                if key not in measured:
                    fail(f"STA found no {kind} path for {port} {transition}")
                    continue
                sta_value, endpoint = measured[key]
                difference = model_value - sta_value
                allowed = max(TOLERANCE_FRACTION * abs(sta_value), TOLERANCE_NS)
                verdict = "ok  " if abs(difference) <= allowed else "FAIL"
                line = (f"{port:16} {kind:6} {transition:4} model {model_value:7.3f} ns, STA {sta_value:7.3f} ns, "
                        f"difference {difference * 1000:+6.1f} ps (STA endpoint {endpoint})")
                say(f"{verdict} {line}")
                if verdict == "FAIL":
                    failures.append(line)

    for failure in failures:
        say(f"failed: {failure}")
    say(f"{len(failures)} failures")
    if failures:
        print("views_agree: FAIL")
        sys.exit(1)
    print("views_agree: PASS")


if __name__ == "__main__":
    try:
        main()
    except (SystemExit, KeyboardInterrupt):
        raise
    except Exception:
        traceback.print_exc()
        print("views_agree: FAIL")
        sys.exit(1)
