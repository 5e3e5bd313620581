#!/usr/bin/env python3
# Power breakdown by unit, cell kind and register

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
POWER = ["internal", "switching", "leakage", "total"]
SUM_TOLERANCE = 1e-3
CLOCK_NETWORK = "clock network"
PHYSICAL_CELL = re.compile(r"fill|decap|tap|antenna", re.I)
CLOCK_NAME = re.compile(r"clk_|clkbuf_|clkload")

# Clock pins whose rate is at least this share of their root's rate see every edge
EVERY_EDGE = 0.99
# Q is holding below this share of the clock frequency
HOLDING = 0.01


class BreakdownError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", flush=True)


def need_file(path, what):
    if not Path(path).is_file():
        raise BreakdownError(f"missing {what}: {path}")
    return Path(path)


# Pin directions, clock pins and cell kinds from Liberty

LIBERTY_ITEM = re.compile(r"""
    (?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^(){};]*)\)\s*(?P<end>[{;])
  | (?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;
  | (?P<close>\})
""", re.X)


def read_liberty(paths):
    cells = {}
    for path in paths:
        need_file(path, "Liberty file")
        say(f"reading Liberty {path}")
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("close"):
                if not stack:
                    raise BreakdownError(f"{path}: unbalanced braces")
                stack.pop()
                if pin is not None and len(stack) < pin[0]:
                    pin = None
                if cell is not None and len(stack) < cell[0]:
                    cell = None
                continue
            if match.group("attribute"):
                name = match.group("attribute")
                value = match.group("value").strip().strip('"')
                if pin is not None and len(stack) == pin[0]:
                    for pin_name in pin[1]:
                        cell[1]["pins"][pin_name][name] = value
                elif cell is not None and len(stack) == cell[0] and name == "clock_gating_integrated_cell":
                    cell[1]["kind"] = "gate"
                continue
            if match.group("end") == ";":
                continue
            group = match.group("group")
            args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                record = {"pins": defaultdict(dict), "kind": "comb"}
                cells[args[0]] = record
                cell = (len(stack), record)
            elif cell is not None and len(stack) == cell[0] + 1:
                if group in ("pin", "bus"):
                    pin = (len(stack), args)
                elif group == "ff" and cell[1]["kind"] == "comb":
                    cell[1]["kind"] = "ff"
                elif group == "latch" and cell[1]["kind"] == "comb":
                    cell[1]["kind"] = "latch"
                elif group == "memory":
                    cell[1]["kind"] = "macro"
        if stack:
            raise BreakdownError(f"{path}: unbalanced braces")

    for record in cells.values():
        pins = record["pins"]
        record["inputs"] = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        record["outputs"] = [name for name, pin in pins.items() if pin.get("direction") == "output"]
        record["clocks"] = {name for name, pin in pins.items()
                            if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true"}
        record["single"] = (record["kind"] == "comb" and len(record["inputs"]) == 1
                            and len(record["outputs"]) == 1)
    return cells


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise BreakdownError("FLOW_HOME and PDK_ROOT must be set, or the Liberty files given with --liberty")
    return [Path(flow_home) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]


# Power per instance

def read_instances(path):
    need_file(path, "instances table")
    say(f"reading {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)} "
                                     f"(truncated or malformed row)")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: power is not a number: {line.strip()}") from None
            if abs(sum(power[:3]) - power[3]) > 1e-5 * abs(power[3]) + 1e-12:
                raise BreakdownError(f"{path} line {number}: internal, switching and leakage do not add up to total")
            if fields[0] in rows:
                raise BreakdownError(f"{path} line {number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], power)
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    totals = [sum(power[index] for _, power in rows.values()) for index in range(4)]
    say(f"{len(rows)} instances, {totals[3]:.3f} mW")
    return rows, totals


# Flat gate-level Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.instances = {}
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.module = None


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    match_at = VERILOG_TOKEN.match
    while position < length:
        match = match_at(text, position)
        if match is None:
            raise BreakdownError(f"{path} line {line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
        elif kind == "escaped":
            tokens.append(("name", value[1:], line, position))
        else:
            tokens.append((kind, value, line, position))
        position = match.end()
    return tokens


class Statement:
    def __init__(self, tokens, text, path, known):
        self.tokens = tokens
        self.index = 0
        self.text = text
        self.path = path
        self.known = known

    def fail(self, why):
        first = self.tokens[0]
        last = self.tokens[-1]
        snippet = " ".join(self.text[first[3]:last[3] + len(last[1]) + 1].split())
        named = [token[1] for token in self.tokens if token[0] == "name" and token[1] in self.known]
        where = f" (names instance {named[0]} of the instances table)" if named else ""
        raise BreakdownError(f"{self.path} line {first[2]}: cannot parse statement{where}: {why}: "
                             f"{snippet[:160]}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def done(self):
        return self.index >= len(self.tokens)

    def number(self):
        return int(self.take("number"))

    def range(self):
        self.take("punct", "[")
        high = self.number()
        self.take("punct", ":")
        low = self.number()
        self.take("punct", "]")
        return high, low

    def bits(self, vectors):
        kind, value = self.peek()[:2]
        if kind == "constant":
            self.index += 1
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind == "punct" and value == "{":
            self.index += 1
            result = self.bits(vectors)
            while self.peek()[1] == ",":
                self.index += 1
                result += self.bits(vectors)
            self.take("punct", "}")
            return result
        name = self.take("name")
        if self.peek()[1] == "[":
            self.index += 1
            high = self.number()
            if self.peek()[1] == ":":
                self.index += 1
                low = self.number()
                self.take("punct", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("punct", "]")
            return [f"{name}[{high}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path, known):
    need_file(path, "netlist")
    say(f"reading {path}")
    text = Path(path).read_text(errors="replace")
    tokens = tokenize(text, path)
    netlist = Netlist()

    # Split into statements at semicolons and endmodule
    statements = []
    start = 0
    for index, token in enumerate(tokens):
        if token[0] == "punct" and token[1] == ";":
            statements.append(tokens[start:index])
            start = index + 1
        elif token[0] == "name" and token[1] == "endmodule" and index == start:
            statements.append(tokens[start:index + 1])
            start = index + 1
    if start < len(tokens):
        Statement(tokens[start:], text, path, known).fail("no closing semicolon")

    ended = False
    for body in statements:
        statement = Statement(body, text, path, known)
        if not body:
            continue
        keyword = body[0][1] if body[0][0] == "name" else None
        if ended:
            statement.fail("statement after endmodule")
        if keyword == "module":
            if netlist.module is not None:
                statement.fail("a second module, the netlist must be flat")
            statement.take()
            netlist.module = statement.take("name")
            continue
        if netlist.module is None:
            statement.fail("statement outside a module")
        if keyword == "endmodule":
            ended = True
            continue
        if keyword in ("input", "output", "inout", "wire"):
            statement.take()
            span = statement.range() if statement.peek()[1] == "[" else None
            names = [statement.take("name")]
            while statement.peek()[1] == ",":
                statement.index += 1
                names.append(statement.take("name"))
            if not statement.done():
                statement.fail("unexpected text after the names")
            for name in names:
                if span:
                    netlist.vectors[name] = span
                if keyword in ("input", "output", "inout"):
                    bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [name]
                    if keyword != "output":
                        netlist.inputs += bits
                    if keyword != "input":
                        netlist.outputs += bits
            continue
        if keyword == "assign":
            statement.take()
            left = statement.bits(netlist.vectors)
            statement.take("punct", "=")
            right = statement.bits(netlist.vectors)
            if not statement.done() or len(left) != len(right):
                statement.fail("assignment of unequal widths")
            netlist.aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
            continue
        if keyword is None:
            statement.fail("not a declaration, assignment or instance")

        # Read a cell instance with named connections
        cell = statement.take("name")
        name = statement.take("name")
        statement.take("punct", "(")
        pins = []
        while statement.peek()[1] == ".":
            statement.index += 1
            pin = statement.take("name")
            statement.take("punct", "(")
            bits = [] if statement.peek()[1] == ")" else statement.bits(netlist.vectors)
            statement.take("punct", ")")
            pins.append((pin, bits))
            if statement.peek()[1] != ",":
                break
            statement.index += 1
        statement.take("punct", ")")
        if not statement.done():
            statement.fail("unexpected text after the connections")
        if name in netlist.instances:
            statement.fail(f"instance {name} defined twice")
        netlist.instances[name] = (cell, pins)

    if netlist.module is None or not ended:
        raise BreakdownError(f"{path}: no complete module")
    say(f"module {netlist.module}: {len(netlist.instances)} instances, "
        f"{len(netlist.inputs)} input and {len(netlist.outputs)} output port bits")
    return netlist


# Drivers and loads of every net

class Graph:
    def __init__(self, netlist, cells):
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b

        self.cells = cells
        self.cell_of = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.input_ports = {find(bit): bit for bit in netlist.inputs}
        self.output_ports = defaultdict(list)
        for bit in netlist.outputs:
            self.output_ports[find(bit)].append(bit)
        for net, port in self.input_ports.items():
            self.driver[net] = (None, port)

        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                raise BreakdownError(f"instance {name}: cell {cell} is in no Liberty file")
            library = cells[cell]["pins"]
            self.cell_of[name] = cell
            for pin, bits in pins:
                if pin not in library:
                    raise BreakdownError(f"instance {name}: cell {cell} has no pin {pin}")
                direction = library[pin].get("direction")
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {bit} has two drivers: {self.driver[net]} and {name}.{pin}")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append((pin, net))
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def pin_net(self, instance, pin):
        for name, net in self.inputs[instance] + self.outputs[instance]:
            if name == pin:
                return net
        return None


# Clock network from the clock pins back to their roots

class ClockNetwork:
    def __init__(self, graph):
        self.gates = set()
        self.buffers = set()
        self.dummies = set()
        self.nets = set()
        self.roots = {}
        self.ends = Counter()
        self.as_data = []
        cells = graph.cells

        work = []
        for name, pins in graph.inputs.items():
            clocks = cells[graph.cell_of[name]]["clocks"]
            work += [net for pin, net in pins if pin in clocks]
        while work:
            net = work.pop()
            if net in self.nets:
                continue
            self.nets.add(net)
            instance, pin = graph.driver.get(net, (None, None))
            if instance is None:
                self.ends["port" if pin else "undriven"] += 1
                continue
            record = cells[graph.cell_of[instance]]
            if record["kind"] == "gate":
                self.gates.add(instance)
                work += [input_net for input_pin, input_net in graph.inputs[instance] if input_pin in record["clocks"]]
            elif record["single"]:
                self.buffers.add(instance)
                work += [input_net for _, input_net in graph.inputs[instance]]
            else:
                self.ends[f"{graph.cell_of[instance]} output"] += 1

        # Dummy loads hang on clock nets and drive nothing but other dummy loads.
        candidates = set()
        frontier = [net for net in self.nets]
        while frontier:
            net = frontier.pop()
            for instance, pin in graph.loads[net]:
                record = cells[graph.cell_of[instance]]
                if instance in candidates or instance in self.buffers or instance in self.gates:
                    continue
                if record["single"]:
                    candidates.add(instance)
                    frontier += [output for _, output in graph.outputs[instance]]
        changed = True
        while changed:
            changed = False
            for instance in list(candidates):
                for _, output in graph.outputs[instance]:
                    if output in graph.output_ports or any(load not in candidates for load, _ in graph.loads[output]):
                        candidates.discard(instance)
                        changed = True
                        break
        self.dummies = candidates

        for net in self.nets:
            for instance, pin in graph.loads[net]:
                record = cells[graph.cell_of[instance]]
                if pin in record["clocks"] or instance in self.buffers or instance in self.gates \
                        or instance in self.dummies:
                    continue
                self.as_data.append(f"{instance}.{pin}")

    def members(self):
        return self.buffers | self.dummies

    def root(self, graph, net):
        seen = []
        while net not in self.roots:
            seen.append(net)
            instance, pin = graph.driver.get(net, (None, None))
            if instance is not None and (instance in self.buffers or instance in self.gates):
                record = graph.cells[graph.cell_of[instance]]
                net = next(input_net for input_pin, input_net in graph.inputs[instance]
                           if input_pin in record["clocks"] or record["single"])
                continue
            self.roots[net] = pin if instance is None else f"{instance}.{pin}"
            break
        for visited in seen:
            self.roots[visited] = self.roots[net]
        return self.roots[net]


# Units from instance names

def spare_group(name):
    parts = name.split("_")
    group = "_".join(parts[:-2]) if len(parts) > 3 else name
    return re.sub(r"^spare_lane\d+", "spare_lane*", group)


def name_unit(name):
    if name.startswith("spare_"):
        return "spare", spare_group(name)
    if "." not in name or CLOCK_NAME.match(name):
        return None
    merged = []
    for part in name.split(".")[:-1]:
        if part.startswith("g_") or part.startswith("u_gate"):
            break
        merged.append(re.sub(r"\[\d+\]", "[*]", part))
    if not merged:
        return None
    merged = merged[:3]
    return re.sub(r"\[\*\]", "", merged[0]), ".".join(merged)


def register_name(name):
    parts = name.split("$")[0].split(".")
    path = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    return ".".join(path + [re.sub(r"\[\d+\]$", "", parts[-1])])


# Forward walk from anonymous cells to the first registers and ports

def endpoint_units(graph, anonymous, stops, stop_unit):
    endpoint_ids = {}
    endpoint_unit = []

    def endpoint(key, unit):
        if key not in endpoint_ids:
            endpoint_ids[key] = len(endpoint_unit)
            endpoint_unit.append(unit)
        return endpoint_ids[key]

    memo = {}
    visiting = set()
    loops = 0

    def reach(start):
        nonlocal loops
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in visiting:
                visiting.add(net)
                for instance, _ in graph.loads[net]:
                    if instance in stops:
                        continue
                    for _, output in graph.outputs[instance]:
                        if output in memo:
                            continue
                        if output in visiting:
                            loops += 1
                        else:
                            stack.append(output)
                continue
            found = set()
            for instance, _ in graph.loads[net]:
                if instance in stops:
                    found.add(endpoint(instance, stop_unit[instance]))
                else:
                    for _, output in graph.outputs[instance]:
                        found |= memo.get(output, frozenset())
            for port in graph.output_ports.get(net, []):
                found.add(endpoint(port, ("ports", "ports")))
            memo[net] = frozenset(found)
            visiting.discard(net)
            stack.pop()
        return memo[start]

    units = {}
    for count, instance in enumerate(anonymous, start=1):
        reached = set()
        for _, output in graph.outputs[instance]:
            reached |= reach(output)
        votes = Counter(endpoint_unit[index] for index in reached)
        if votes:
            units[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        else:
            units[instance] = ("unreached", "unreached")
        if count % 10000 == 0:
            say(f"walked {count} of {len(anonymous)} anonymous cells")
    return units, loops


# Activity per pin

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    need_file(path, "activity file")
    say(f"reading {path}")
    rates = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach"):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise BreakdownError(f"{path} line {number}: cannot parse: {line[:120]}")
            try:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
            except ValueError:
                raise BreakdownError(f"{path} line {number}: toggle rate is not a number") from None
    if not rates:
        raise BreakdownError(f"{path}: no activity")
    say(f"{len(rates)} pins with activity")
    return rates


# Tables

class Table:
    def __init__(self, name, title, key, extra=()):
        self.name = name
        self.title = title
        self.key = key
        self.extra = list(extra)
        self.rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        self.notes = {}

    def add(self, key, power):
        row = self.rows[key]
        row[0] += 1
        for index in range(4):
            row[index + 1] += power[index]

    def ordered(self):
        return sorted(self.rows.items(), key=lambda item: (-item[1][4], item[0]))

    def check(self, totals, expected_count=None):
        sums = [sum(row[index + 1] for row in self.rows.values()) for index in range(4)]
        for index, part in enumerate(POWER):
            if abs(sums[index] - totals[index]) > SUM_TOLERANCE * abs(totals[index]) + 1e-9:
                raise BreakdownError(f"{self.title}: {part} sums to {sums[index]:.6f} mW, "
                                     f"the instances table to {totals[index]:.6f} mW")
        count = sum(row[0] for row in self.rows.values())
        if expected_count is not None and count != expected_count:
            raise BreakdownError(f"{self.title}: {count} instances counted, expected {expected_count}")
        say(f"{self.title}: {len(self.rows)} rows, {sums[3]:.3f} mW, sums agree")

    def write_tsv(self, path, label):
        with open(path, "w") as out:
            out.write(f"# generated by power_breakdown.py: {label}, {self.title}\n")
            out.write("\t".join([self.key, "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
                                + [column for column, _ in self.extra]) + "\n")
            for key, row in self.ordered():
                values = [key, str(row[0])] + [f"{value:.6f}" for value in row[1:]]
                values += [self.notes.get(key, {}).get(column, "") for column, _ in self.extra]
                out.write("\t".join(values) + "\n")

    def rst(self):
        head = [self.key.capitalize(), "Count", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
        head += [title for _, title in self.extra]
        body = []
        for key, row in self.ordered():
            line = [f"``{key}``" if self.key != "kind" else key, str(row[0])]
            line += [f"{value:.4f}" for value in row[1:]]
            line += [self.notes.get(key, {}).get(column, "") for column, _ in self.extra]
            body.append(line)
        total = [sum(row[index] for row in self.rows.values()) for index in range(5)]
        body.append(["total", str(total[0])] + [f"{value:.4f}" for value in total[1:]] + [""] * len(self.extra))
        return list_table(self.title, head, body)


def list_table(title, head, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [head] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def clock_kind(name, network):
    if name in network.dummies:
        return "clock dummy loads"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if name.startswith("clk_lift"):
        return "clock lift and balance stages"
    if name.startswith("clk_"):
        return "clock trunk, spine and tap buffers"
    return "other clock path cells"


def breakdown(args):
    liberty = [Path(path) for path in args.liberty] if args.liberty else default_liberty()
    need_file(args.instances, "instances table")
    need_file(args.netlist, "netlist")
    if args.activity:
        need_file(args.activity, "activity file")
    cells = read_liberty(liberty)
    rows, totals = read_instances(args.instances)
    netlist = read_netlist(args.netlist, rows)

    # Match the instances table with the netlist
    missing = [name for name, (cell, _) in rows.items()
               if name not in netlist.instances and not PHYSICAL_CELL.search(cell)]
    if missing:
        raise BreakdownError(f"instances of the instances table missing from the netlist: {len(missing)}, "
                             f"first {missing[0]}")
    unlisted = [name for name in netlist.instances if name not in rows]
    if unlisted:
        raise BreakdownError(f"netlist instances missing from the instances table: {len(unlisted)}, "
                             f"first {unlisted[0]}")
    for name, (cell, _) in netlist.instances.items():
        if rows[name][0] != cell:
            raise BreakdownError(f"instance {name} is {rows[name][0]} in the instances table, {cell} in the netlist")
    physical = {name for name, (cell, _) in rows.items() if PHYSICAL_CELL.search(cell)}

    graph = Graph(netlist, cells)
    say(f"{len(graph.loads)} nets with loads, {len(graph.driver)} with drivers")

    # Trace the clock network
    network = ClockNetwork(graph)
    say(f"clock network: {len(network.nets)} nets, {len(network.buffers)} buffers, {len(network.gates)} gates, "
        f"{len(network.dummies)} dummy loads")
    by_name = {name for name in netlist.instances
               if CLOCK_NAME.match(name) and cells[graph.cell_of[name]]["kind"] != "gate"}
    by_net = network.members()
    only_name = sorted(by_name - by_net)
    only_net = sorted(by_net - by_name)
    say(f"clock buffers by name {len(by_name)}, by net {len(by_net)}, "
        f"{len(only_name)} only by name, {len(only_net)} only by net")

    # Classify each instance by kind
    kinds = {}
    for name, (cell, _) in rows.items():
        record = cells.get(cell, {"kind": "comb"})
        if name in physical:
            kind = "fill, decap, tap and antenna cells"
        elif name.startswith("spare_"):
            kind = "spare logic"
        elif record["kind"] == "macro":
            kind = "SRAM macros"
        elif record["kind"] == "gate":
            kind = "clock gates"
        elif name in by_net:
            kind = clock_kind(name, network)
        elif record["kind"] == "ff":
            kind = "flip-flops"
        elif record["kind"] == "latch":
            kind = "latches"
        elif not record.get("inputs") and record.get("outputs"):
            kind = "tie cells"
        elif cell.startswith("sg13g2_dlygate"):
            kind = "hold delay cells"
        elif cell.startswith("sg13g2_buf_"):
            kind = "repair and port buffers"
        else:
            kind = "arithmetic and other logic"
        kinds[name] = kind

    # Take units from names, then from the forward walk
    clock_kinds = {"clock gates", "clock dummy loads", "clock tree buffers", "clock lift and balance stages",
                   "clock trunk, spine and tap buffers", "other clock path cells"}
    units = {}
    anonymous = []
    for name in rows:
        if name in physical:
            units[name] = ("physical", "physical")
        elif kinds[name] in clock_kinds:
            units[name] = (CLOCK_NETWORK, CLOCK_NETWORK)
        else:
            unit = name_unit(name)
            if unit:
                units[name] = unit
            else:
                anonymous.append(name)
    stops = {name for name in netlist.instances if cells[graph.cell_of[name]]["kind"] != "comb"} | by_net
    stop_unit = {}
    for name in stops:
        if name in by_net:
            stop_unit[name] = (CLOCK_NETWORK, CLOCK_NETWORK)
        else:
            stop_unit[name] = name_unit(name) or ("top", "top")
    say(f"walking {len(anonymous)} anonymous cells to their registers")
    walked, loops = endpoint_units(graph, anonymous, stops, stop_unit)
    units.update(walked)
    unreached = [name for name in anonymous if walked[name][0] == "unreached"]
    say(f"{len(unreached)} anonymous cells reach no register or port, {loops} combinational loops met")

    # Sum the tables
    top = Table("units_top", "Power by top-level unit", "unit")
    second = Table("units", "Power by unit", "unit")
    kind_table = Table("kinds", "Power by cell kind", "kind")
    for name, (cell, power) in rows.items():
        top.add(units[name][0], power)
        second.add(units[name][1], power)
        kind_table.add(kinds[name], power)

    # Group flip-flops by register
    extra = []
    rates = read_activity(args.activity) if args.activity else None
    if rates is not None:
        extra = [("clk_mhz", "CLK (MHz)"), ("q_mhz", "Q (MHz)"), ("holding", "Holding")]
    registers = Table("registers", "Flip-flops by register", "register", extra)
    flagged = [0, 0.0]
    register_rates = defaultdict(lambda: [0.0, 0.0, 0, 0])
    for name, (cell, power) in rows.items():
        if kinds[name] != "flip-flops":
            continue
        register = register_name(name)
        registers.add(register, power)
        if rates is None:
            continue
        record = cells[cell]
        clock_pin = next(iter(record["clocks"]))
        output_pin = record["outputs"][0]
        clock_rate = rates.get(f"{name}.{clock_pin}")
        if clock_rate is None:
            raise BreakdownError(f"no activity for clock pin {name}.{clock_pin}")
        output_rate = rates.get(f"{name}.{output_pin}")
        if output_rate is None:
            if graph.pin_net(name, output_pin) is not None:
                raise BreakdownError(f"no activity for {name}.{output_pin}")
            output_rate = 0.0
        root = network.root(graph, graph.pin_net(name, clock_pin))
        root_rate = rates.get(root)
        if root_rate is None:
            raise BreakdownError(f"no activity for the clock root {root} of {name}")
        holding = clock_rate >= EVERY_EDGE * root_rate > 0 and output_rate < HOLDING * clock_rate / 2
        entry = register_rates[register]
        entry[0] += clock_rate / 2
        entry[1] += output_rate
        entry[2] += 1
        if holding:
            entry[3] += 1
            flagged[0] += 1
            flagged[1] += power[3]
    for register, (clock_sum, output_sum, count, holding) in register_rates.items():
        registers.notes[register] = {
            "clk_mhz": f"{clock_sum / count / 1e6:.2f}",
            "q_mhz": f"{output_sum / count / 1e6:.3f}",
            "holding": "holds" if holding == count else (f"{holding} of {count}" if holding else ""),
        }

    # Check the sums against the instances table
    for table in (top, second, kind_table):
        table.check(totals, len(rows))
    flop_row = kind_table.rows.get("flip-flops", [0, 0.0, 0.0, 0.0, 0.0])
    registers.check(flop_row[1:], flop_row[0])

    # Write the tables
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for table in (top, second, kind_table, registers):
        path = out_dir / f"{args.label}_{table.name}.tsv"
        table.write_tsv(path, args.label)
        say(f"wrote {path}")

    text = [".. Generated by lp/scripts/power_breakdown.py from the sign-off power check, do not edit.", "",
            f"Power breakdown, {args.label}", "=" * len(f"Power breakdown, {args.label}"), "",
            f"The tables sum the instances table ``{args.instances}`` over the netlist ``{args.netlist}``"
            + (f" with the activity ``{args.activity}``." if args.activity else "."),
            f"The total is {totals[3]:.3f} mW over {len(rows)} instances, and every table sums to it within "
            f"{SUM_TOLERANCE:.1%}.", "",
            "Units", "-----", "",
            "Clock gates and clock path cells make up the clock network. Registers, named delay cells and "
            "spare cells take their unit from their names. Every other cell takes the unit that most of the "
            "registers and output ports reached from its output through combinational logic belong to. "
            + (f"{len(unreached)} such cells reach none and are listed as unreached." if unreached
               else "Every such cell reaches at least one."), "",
            top.rst(), second.rst(),
            "Cell kinds", "----------", "",
            "Clock path cells are found from the nets: every buffer, inverter or delay cell whose output reaches "
            "a clock pin directly or through other clock cells, and every dummy load that hangs on a clock net "
            "and drives nothing.", "",
            kind_table.rst()]
    agreement = (f"By name (``clk_*``, ``clkbuf_*``, ``clkload*``) there are {len(by_name)} clock buffers, "
                 f"by net {len(by_net)}.")
    if not only_name and not only_net:
        agreement += " The two sets are the same."
    text.append(agreement)
    text.append("")
    if only_name:
        text.append(f"On no clock path, though named as clock buffers: {', '.join(f'``{n}``' for n in only_name[:10])}"
                    + (f" and {len(only_name) - 10} more." if len(only_name) > 10 else "."))
        text.append("")
    if only_net:
        text.append(f"On a clock path without a clock buffer's name: {', '.join(f'``{n}``' for n in only_net[:10])}"
                    + (f" and {len(only_net) - 10} more." if len(only_net) > 10 else "."))
        text.append("")
    if network.as_data:
        text.append(f"Clock nets also reach {len(network.as_data)} data pins, "
                    f"for example ``{network.as_data[0]}``.")
        text.append("")
    text += ["Registers", "---------", ""]
    if rates is not None:
        text.append("CLK is the frequency seen at the clock pin, half its toggle rate, and Q is the toggle rate of "
                    "the output, both as means over the register's bits. A flip-flop holds when its clock pin sees "
                    f"every edge of its clock (at least {EVERY_EDGE:.0%} of the root's rate) and Q toggles at under "
                    f"{HOLDING:.0%} of the clock frequency. The holding column gives the holding bits of each "
                    "register, and these are the candidates for clock gating.")
        text.append("")
        text.append(f"{flagged[0]} flip-flops hold, with {flagged[1]:.3f} mW.")
        text.append("")
    text.append(registers.rst())
    Path(args.out_rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out_rst).write_text("\n".join(text))
    say(f"wrote {args.out_rst}")

    # Print a summary
    for table in (top, kind_table):
        for key, row in table.ordered():
            say(f"  {key:40s} {row[0]:7d} {row[4]:9.3f} mW")
    if rates is not None:
        say(f"{flagged[0]} flip-flops hold, {flagged[1]:.3f} mW")
    for note in only_name[:5]:
        say(f"named as a clock buffer, on no clock path: {note}")
    for note in only_net[:5]:
        say(f"on a clock path, not named as a clock buffer: {note}")
    for end, count in sorted(network.ends.items()):
        say(f"clock nets ending at {end}: {count}")


# Before and after

def read_tsv(path):
    need_file(path, "table")
    label = Path(path).stem
    with open(path) as table:
        lines = [line.rstrip("\n") for line in table if line.strip()]
    if lines and lines[0].startswith("#"):
        match = re.match(r"# generated by power_breakdown\.py: (\S+),", lines[0])
        label = match.group(1) if match else label
        lines = lines[1:]
    if not lines:
        raise BreakdownError(f"{path}: empty table")
    header = lines[0].split("\t")
    if header[1:6] != ["count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]:
        raise BreakdownError(f"{path}: not a table of power_breakdown.py")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[5]))
        except ValueError:
            raise BreakdownError(f"{path} line {number}: count or total is not a number") from None
    return label, header[0], rows


def compare(args):
    before_label, before_key, before = read_tsv(args.compare[0])
    after_label, after_key, after = read_tsv(args.compare[1])
    if before_key != after_key:
        raise BreakdownError(f"tables of {before_key} and {after_key} cannot be compared")
    keys = sorted(before, key=lambda key: (-before[key][1], key))
    keys += sorted((key for key in after if key not in before), key=lambda key: (-after[key][1], key))
    head = [before_key, f"{before_label} count", f"{after_label} count", f"{before_label} (mW)",
            f"{after_label} (mW)", "Difference (mW)", "Change"]
    body = []
    for key in keys + ["total"]:
        if key == "total":
            old = (sum(row[0] for row in before.values()), sum(row[1] for row in before.values()))
            new = (sum(row[0] for row in after.values()), sum(row[1] for row in after.values()))
        else:
            old = before.get(key, (0, 0.0))
            new = after.get(key, (0, 0.0))
        change = f"{(new[1] - old[1]) / old[1]:+.1%}" if old[1] else ""
        body.append([key, str(old[0]), str(new[0]), f"{old[1]:.4f}", f"{new[1]:.4f}", f"{new[1] - old[1]:+.4f}",
                     change])
    widths = [max(len(row[index]) for row in [head] + body) for index in range(len(head))]
    for row in [head] + body:
        print("  ".join(cell.ljust(widths[0]) if index == 0 else cell.rjust(widths[index])
                        for index, cell in enumerate(row)))
    if args.out_rst:
        Path(args.out_rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out_rst).write_text(".. Generated by lp/scripts/power_breakdown.py, do not edit.\n\n"
                                      + list_table(f"{before_label} and {after_label}", head, body))
        say(f"wrote {args.out_rst}")


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off power check by unit, cell kind and register")
    parser.add_argument("--instances", help="power/instances.tsv of a sign-off output folder")
    parser.add_argument("--netlist", help="final netlist that the sign-off read")
    parser.add_argument("--activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--liberty", action="append", help="Liberty file for pin directions (repeatable)")
    parser.add_argument("--label", help="name of the run in file names and titles")
    parser.add_argument("--out-rst", help="reStructuredText file for the tables")
    parser.add_argument("--out-dir", help="folder for the TSV tables")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="two TSV tables of the same kind")
    args = parser.parse_args()
    try:
        if args.compare:
            compare(args)
        else:
            for option in ("instances", "netlist", "label", "out_rst", "out_dir"):
                if not getattr(args, option):
                    raise BreakdownError(f"--{option.replace('_', '-')} is required")
            breakdown(args)
    except BreakdownError as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
