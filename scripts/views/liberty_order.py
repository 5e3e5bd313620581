#!/usr/bin/env python3
"""Put the timing groups of each pin of a written Liberty model in a fixed order.

OpenSTA's write_timing_model gives the timing groups of a pin that relates to two clocks (rst_n and axi_aresetn
in the shift models, one group for clk and one for axi_aclk) in an order that changes from one build of the same
database to the next, and sign-off's rebuilt check compares the groups in order. This script sorts such a pin's
groups by related pin (stable, so the groups of one clock keep their order) and rewrites the file in place. A pin
whose groups relate to one pin is left as it is. It stops on any layout of a pin that it does not know: a line
between two timing groups, a group without a related pin beside one with it, or a group or pin left open.
"""

import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
PIN_END = "    }"
TIMING = "      timing() {"
TIMING_END = "      }"
RELATED = re.compile(r'^        related_pin : "([^"]+)";$')


def fail(path, number, text):
    sys.exit(f"liberty_order: {path} line {number}: {text}")


def order(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    out = []
    pins = 0
    reordered = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if not match:
            out.append(line)
            index += 1
            continue
        name = match.group(1)
        pins += 1
        start = index
        head, groups, tail = [line], [], []
        index += 1
        while True:
            if index >= len(lines):
                fail(path, start + 1, f"pin {name} is not closed")
            line = lines[index]
            if line == PIN_END:
                break
            if line == TIMING:
                if tail:
                    fail(path, index + 1, f"pin {name} has a line between its timing groups")
                group_start = index
                group = [line]
                index += 1
                while True:
                    if index >= len(lines) or PIN.match(lines[index]) or lines[index] == PIN_END:
                        fail(path, group_start + 1, f"a timing group of pin {name} is not closed")
                    group.append(lines[index])
                    if lines[index] == TIMING_END:
                        break
                    index += 1
                related = [m.group(1) for m in map(RELATED.match, group) if m]
                if len(related) > 1:
                    fail(path, group_start + 1, f"a timing group of pin {name} has {len(related)} related pins")
                groups.append((related[0] if related else None, group))
            elif groups:
                tail.append(line)
            else:
                head.append(line)
            index += 1
        keys = {key for key, _ in groups}
        if len(keys) > 1:
            if None in keys:
                fail(path, start + 1, f"pin {name} has timing groups with and without a related pin")
            ordered = sorted(groups, key=lambda item: item[0])
            if ordered != groups:
                reordered.append(name)
            groups = ordered
        out.extend(head)
        for _, group in groups:
            out.extend(group)
        out.extend(tail)
        out.append(PIN_END)
        index += 1
    if pins == 0:
        sys.exit(f"liberty_order: {path} has no pin")
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    print(f"liberty_order: {path}: {pins} pins, timing groups put in order in {len(reordered)}"
          + (f" ({', '.join(reordered)})" if reordered else ""))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: liberty_order.py LIBERTY...")
    for argument in sys.argv[1:]:
        order(argument)
