#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

CHAIN_DOMAINS = ["clk"] * 7 + ["axi_aclk"]
SHIFT_PERIOD_NS = 40.0
SCAN_DATA_PINS = ("SCD", "SD", "SI")
SCAN_ENABLE_PINS = ("SCE", "SE")
HELD_HIGH = ("rst_n", "axi_aresetn", "scan_en", "scan_mode")
CLOCKS = ("clk", "axi_aclk")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_flush: {text.replace(chr(92), '')}", flush=True)


# Liberty cell roles

def bare(function):
    return re.sub(r"[\s()]", "", function)


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_gate = False
        self.gate_clock_pin = None
        self.flop_clock = None
        self.flop_state = None
        self.flop_state_inverted = None

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.flop_clock:
            return "flop"
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = bare(self.function.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                return "inverter"
        return "logic"

    def scan_pins(self):
        data = [pin for pin in SCAN_DATA_PINS if self.direction.get(pin) == "input"]
        enable = [pin for pin in SCAN_ENABLE_PINS if self.direction.get(pin) == "input"]
        if self.flop_clock and data and enable:
            return data[0], enable[0]
        return None

    def state_outputs(self):
        found = {}
        for pin in self.outputs():
            function = bare(self.function.get(pin, ""))
            if function == self.flop_state:
                found[pin] = 0
            elif function in (self.flop_state_inverted, f"!{self.flop_state}", f"{self.flop_state}'"):
                found[pin] = 1
        return found


def read_liberty(path):
    cells = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    group_pattern = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    stack = []
    cell = None
    pin = None
    for line in text.splitlines():
        group = group_pattern.match(line)
        if group:
            kind, name = group.group(1), group.group(2).replace('"', "").strip()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = Cell(name)
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
            elif kind == "ff" and cell is not None and len(stack) == 3:
                states = [part.strip() for part in name.split(",")]
                cell.flop_state = states[0]
                cell.flop_state_inverted = states[1] if len(states) > 1 else None
            if line.count("}") > 0:
                stack.pop()
            continue
        attribute = attribute_pattern.match(line)
        if attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            depth = len(stack)
            if key == "clock_gating_integrated_cell" and depth == 2:
                cell.clock_gate = True
            elif key == "direction" and pin is not None and depth == 3:
                cell.direction[pin] = value
            elif key == "function" and pin is not None and depth == 3:
                cell.function[pin] = value
            elif key == "clock_gate_clock_pin" and pin is not None and depth == 3:
                cell.gate_clock_pin = pin
            elif key == "clocked_on" and depth == 3 and stack[-1] == "ff":
                cell.flop_clock = value.strip("()")
        for _ in range(line.count("}")):
            if stack:
                closed = stack.pop()
                if closed in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if closed == "cell":
                    cell = None
    if not cells:
        raise CheckError(f"no cells read from {path}")
    return cells


# Flat structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<based>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.S | re.X)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def bits_of(self, name):
        if name not in self.ranges:
            raise CheckError(f"net {name} is used but not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError("unexpected end of the netlist")
        if value is not None and token[1] != value:
            raise CheckError(f"line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            raise CheckError(f"line {token[2]}: expected a name, found '{token[1]}'")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number":
            raise CheckError(f"line {token[2]}: expected a number, found '{token[1]}'")
        return int(token[1])

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression_list(netlist)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(netlist)
            self.take("}")
            return bits
        if token[0] == "based":
            self.take()
            return constant_bits(token[1])
        if token[0] == "number":
            self.take()
            return constant_bits(f"32'd{token[1]}")
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            if netlist.ranges.get(name) is None:
                raise CheckError(f"line {token[2]}: {name} is not a declared vector")
            return bits
        return netlist.bits_of(name)

    def expression_list(self, netlist):
        bits = self.expression(netlist)
        while self.peek()[1] == ",":
            self.take(",")
            bits = bits + self.expression(netlist)
        return bits

    def declaration(self, netlist, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.identifier()
            netlist.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = kind
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise CheckError(f"line {token[2]}: unparsed declaration near '{token[1]}'")

    def assignment(self, netlist):
        while True:
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            right = right[len(right) - len(left):]
            for target, source in zip(left, right):
                netlist.join(target, source)
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                raise CheckError(f"line {token[2]}: unparsed assignment near '{token[1]}'")

    def instance(self, netlist, master):
        line = self.peek()[2]
        if self.peek()[1] == "#":
            raise CheckError(f"line {line}: parameterised instance of {master} in a netlist")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"line {self.peek()[2]}: positional connection on {name}")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise CheckError(f"line {line}: instance {name} appears twice")
        netlist.instances[name] = (master, pins)

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.name = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return netlist
            if word in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] in ("wire", "reg"):
                    self.take()
                self.declaration(netlist, word)
            elif word in ("wire", "tri"):
                self.take()
                self.declaration(netlist, word)
            elif word == "assign":
                self.take()
                self.assignment(netlist)
            elif token[0] in ("name", "escaped") and self.peek(1)[0] in ("name", "escaped"):
                self.instance(netlist, self.identifier())
            else:
                raise CheckError(f"line {token[2]}: unparsed statement starting '{word}'")


def read_netlist(path, top):
    tokens = tokenize(Path(path).read_text())
    parser = Parser(tokens)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] != "module":
            token = parser.peek()
            raise CheckError(f"line {token[2]}: unparsed text '{token[1]}' outside a module")
        netlist = parser.module()
        modules[netlist.name] = netlist
    if top not in modules:
        raise CheckError(f"module {top} is not in {path}")
    netlist = modules[top]
    for master, _ in netlist.instances.values():
        if master in modules:
            raise CheckError(f"{top} instantiates module {master}; a flat netlist is expected")
    return netlist


# Connectivity

class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.out_ports = {}
        missing = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if missing:
            raise CheckError(f"no Liberty view of {', '.join(missing)}")
        for port, way in netlist.ports.items():
            for bit in netlist.bits_of(port):
                net = netlist.find(bit)
                if way == "input":
                    self.driver[net] = ("port", bit, None)
                elif way == "output":
                    self.out_ports.setdefault(net, []).append(bit)
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            for pin, bits in pins.items():
                if pin not in cell.direction:
                    raise CheckError(f"{name} ({master}) has no pin {pin} in Liberty")
                for bit in bits:
                    net = netlist.find(bit)
                    if cell.direction[pin] == "output":
                        self.driver[net] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            return None
        return self.netlist.find(bits[0])

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def next_elements(self, net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.out_ports.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.master(instance)
                kind = cell.kind()
                scan = cell.scan_pins()
                if scan and pin == scan[0]:
                    found.append(("flop", instance, parity))
                elif kind in ("buffer", "inverter"):
                    output = self.net(instance, cell.outputs()[0])
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
        return found

    def clock_source(self, net):
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.master(driver[1])
            kind = cell.kind()
            if kind in ("buffer", "inverter"):
                net = self.net(driver[1], cell.inputs()[0])
            elif kind == "clock_gate" and cell.gate_clock_pin:
                net = self.net(driver[1], cell.gate_clock_pin)
            else:
                return f"{driver[1]}/{driver[2]}"
            if net is None:
                return None
        return None


def trace_chains(graph):
    netlist = graph.netlist
    for port in ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no {port} port")
    scan_in = netlist.bits_of("scan_in")
    if len(scan_in) != len(CHAIN_DOMAINS):
        raise CheckError(f"scan_in has {len(scan_in)} bits, {len(CHAIN_DOMAINS)} chains are expected")
    scan_flops = {name for name in netlist.instances if graph.master(name).scan_pins()}
    say(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops")
    chains = []
    on_chain = {}
    problems = []
    for chain in range(len(CHAIN_DOMAINS)):
        start = netlist.find(f"scan_in[{chain}]")
        members = []
        parity = 0
        net = start
        end = None
        while True:
            found = graph.next_elements(net, parity)
            ports = [item for item in found if item[0] == "port"]
            flops = [item for item in found if item[0] == "flop"]
            where = members[-1] if members else f"scan_in[{chain}]"
            if len(flops) > 1 or (flops and ports):
                names = ", ".join(item[1] for item in flops + ports)
                problems.append(f"chain {chain} forks after {where} into {names}")
                break
            if ports:
                end = ports[0]
                break
            if not flops:
                problems.append(f"chain {chain} is broken after {where}: its scan data reaches no scan flop and no port")
                break
            flop = flops[0][1]
            parity = flops[0][2]
            if flop in on_chain:
                problems.append(f"chain {chain} reaches {flop} again, which is already in chain {on_chain[flop]}")
                break
            on_chain[flop] = chain
            members.append(flop)
            outputs = graph.master(flop).state_outputs()
            driven = [(pin, inverted) for pin, inverted in outputs.items() if graph.net(flop, pin) is not None]
            if len(driven) != 1:
                problems.append(f"chain {chain}: {flop} drives {len(driven)} state outputs")
                break
            pin, inverted = driven[0]
            parity ^= inverted
            net = graph.net(flop, pin)
        if end is None:
            continue
        if end[1] != f"scan_out[{chain}]":
            problems.append(f"chain {chain} from scan_in[{chain}] ends at {end[1]}")
            continue
        if not members:
            problems.append(f"chain {chain} has no scan flop")
            continue
        domains = {}
        for flop in members:
            clock_pin = graph.master(flop).flop_clock
            source = graph.clock_source(graph.net(flop, clock_pin)) if graph.net(flop, clock_pin) else None
            domains.setdefault(source, []).append(flop)
        if len(domains) != 1:
            summary = ", ".join(f"{len(flops)} on {source}" for source, flops in domains.items())
            problems.append(f"chain {chain} crosses clocks: {summary}")
            continue
        domain = next(iter(domains))
        if domain != CHAIN_DOMAINS[chain]:
            problems.append(f"chain {chain} is clocked by {domain}, expected {CHAIN_DOMAINS[chain]}")
            continue
        chains.append({"chain": chain, "members": members, "parity": end[2], "domain": domain})
    loose = sorted(scan_flops - set(on_chain))
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(loose[:3])}")
    return chains, problems


# Shift simulation

def shift_patterns(chain, tail):
    pattern = [0, 0, 1, 1] * (tail // 8)
    walking = [0] * (tail - len(pattern))
    walking[(3 + 2 * chain) % len(walking)] = 1
    return pattern + walking


def write_bench(netlist, path, cycles, hex_path):
    lines = [
        "// Scan flush testbench, generated by scripts/checks/scan_flush.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_flush_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic axi_aclk = 1'b0;",
        "  logic [7:0] scan_in = '0;",
        "  wire [7:0] scan_out;",
        "  logic [7:0] pattern [CYCLES];",
        "",
    ]
    connections = []
    for port, way in netlist.ports.items():
        bounds = netlist.ranges[port]
        width = 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif way == "input":
            value = "1'b1" if port in HELD_HIGH else f"{width}'d0"
            connections.append(f"    .{port}({value})")
        else:
            connections.append(f"    .{port}()")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  // Both clocks at the shift rate, rising edges aligned",
        "  initial begin",
        "    forever begin",
        f"      #{SHIFT_PERIOD_NS / 2};",
        "      clk = 1'b1;",
        "      axi_aclk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS / 2};",
        "      clk = 1'b0;",
        "      axi_aclk = 1'b0;",
        "    end",
        "  end",
        "",
        "  // Apply a bit before each rising edge and sample after it",
        "  initial begin",
        f'    $readmemh("{hex_path}", pattern);',
        "    scan_in = pattern[0];",
        "    for (int cycle = 1; cycle < CYCLES; cycle++) begin",
        "      @(negedge clk);",
        '      $display("SHIFT %0d %02h", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def run(command, log, limit, what):
    say(f"{what} (log {log})")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} timed out after {limit} s")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        raise CheckError(f"{what} failed with exit {result.returncode}")


def apparent_length(outputs, stream, index, parity, cycles):
    fits = []
    for delay in range(1, cycles - len(stream)):
        if all(((outputs[delay + offset] >> index) & 1) ^ parity == bit for offset, bit in enumerate(stream)):
            fits.append(delay)
    if not fits:
        return "the pattern came out after no number of shifts"
    return f"the pattern came out after {fits[0]} shifts"


def simulate(netlist_path, netlist, chains, build, threads, limit, libraries):
    tail = 48
    longest = max(len(chain["members"]) for chain in chains)
    cycles = longest + tail + 1
    streams = {}
    for chain in chains:
        streams[chain["chain"]] = shift_patterns(chain["chain"], tail)
    words = []
    for cycle in range(cycles):
        word = 0
        for index, stream in streams.items():
            if cycle < len(stream):
                word |= stream[cycle] << index
        words.append(f"{word:02x}")
    hex_path = build / "patterns.hex"
    hex_path.write_text("\n".join(words) + "\n")
    bench = build / "scan_flush_tb.sv"
    write_bench(netlist, bench, cycles, hex_path)

    # Build cell models from Liberty
    # read_liberty gives no model of the clock gate, whose function is a state table, so scan_clock_gate.v stands in.
    cells_v = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; write_verilog -noattr {cells_v}"],
        build / "cells.log", limit, "writing cell models from Liberty")
    if re.search(r"^module sg13g2_slgcp_1\b", cells_v.read_text(), re.M):
        raise CheckError("Liberty gave a model of sg13g2_slgcp_1, which would clash with scan_clock_gate.v")
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sram_models = [srams / "RM_IHPSG13_2P_512x32_c2_bm_bist.v", srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for model in sram_models:
        if not model.is_file():
            raise CheckError(f"kit model {model} is missing")
    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_flush_tb", "-Mdir", str(objects), str(bench), str(netlist_path), str(cells_v),
               str(HERE / "scan_clock_gate.v")] + [str(model) for model in sram_models]
    run(command, build / "verilate.log", limit, f"building the simulation with Verilator on {threads} threads")
    log = build / "shift.log"
    run([str(objects / "Vscan_flush_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"], log, limit,
        f"shifting {cycles} cycles at {1000 / SHIFT_PERIOD_NS:.0f} MHz")

    # Read what came out of every chain
    outputs = {}
    done = False
    for line in log.read_text().splitlines():
        if line.startswith("SHIFT DONE"):
            done = True
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([0-9a-fA-F]{2})", line.strip())
        if match:
            outputs[int(match.group(1))] = int(match.group(2), 16)
        elif line.startswith("SHIFT") or "%Error" in line or "%Warning" in line:
            raise CheckError(f"unparsed simulation line: {line}")
    if not done or len(outputs) != cycles - 1:
        raise CheckError(f"the simulation gave {len(outputs)} of {cycles - 1} samples")
    failures = []
    for chain in chains:
        index = chain["chain"]
        length = len(chain["members"])
        stream = streams[index]
        wrong = []
        for offset, expected in enumerate(stream):
            seen = (outputs[length + offset] >> index) & 1
            if seen != expected ^ chain["parity"]:
                wrong.append(offset)
        if wrong:
            failures.append(f"chain {index}: {len(wrong)} of {len(stream)} bits wrong after {length} shifts "
                            f"(first at bit {wrong[0]}); {apparent_length(outputs, stream, index, chain['parity'], cycles)}")
        else:
            say(f"chain {index}: pattern of {len(stream)} bits came out after exactly {length} shifts")
    return failures


def from_database(odb, build, limit):
    netlist = build / (Path(odb).stem + ".v")
    script = build / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\nexit\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], build / "write_netlist.log", limit,
        f"writing the netlist of {odb}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist")
    parser.add_argument("netlist", help="Verilog netlist or OpenROAD database with scan inserted")
    parser.add_argument("--top", default="btf")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        for tool in ("yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"tool {tool} is missing")
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        library_folder = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
        sram_folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
        libraries = [library_folder / "sg13g2_stdcell_typ_1p20V_25C.lib",
                     sram_folder / "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"]
        for library in libraries:
            if not library.is_file():
                raise CheckError(f"Liberty file {library} is missing")
        source = Path(arguments.netlist).resolve()
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        build = Path(arguments.build).resolve()
        build.mkdir(parents=True, exist_ok=True)

        # Read the design and its cells
        if source.suffix == ".odb":
            if shutil.which("openroad") is None:
                raise CheckError("tool openroad is missing")
            source = from_database(source, build, arguments.timeout)
        say(f"reading {source}")
        cells = {}
        for library in libraries:
            cells.update(read_liberty(library))
        netlist = read_netlist(source, arguments.top)
        graph = Graph(netlist, cells)

        # Trace every chain from its scan input
        chains, problems = trace_chains(graph)
        say(f"{len(chains)} chains traced")
        for chain in chains:
            inverted = ", inverting" if chain["parity"] else ""
            say(f"chain {chain['chain']}: {len(chain['members'])} flops on {chain['domain']}{inverted}, "
                f"{chain['members'][0]} to {chain['members'][-1]}")
        for problem in problems:
            say(problem)
        if problems:
            raise CheckError(f"{len(problems)} problems in the chains")
        # Shift a pattern through all chains at once
        failures = simulate(source, netlist, chains, build, arguments.threads, arguments.timeout, libraries)
        for failure in failures:
            say(failure)
        if failures:
            raise CheckError(f"{len(failures)} chains did not shift their pattern out")
    except CheckError as error:
        say(str(error))
        print("scan_flush: FAIL")
        return 1
    say(f"{len(chains)} chains shift, lengths {' '.join(str(len(chain['members'])) for chain in chains)}")
    print("scan_flush: PASS")
    return 0


def guarded():
    try:
        return main()
    except Exception as error:
        print(f"scan_flush: stopped by an unexpected error: {error!r}")
        print("scan_flush: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(guarded())
