# Spare cell table of the floorplan document

import argparse
import collections
import os
import re
import sys
import textwrap

import odb

REGIONS = ["lane0", "lane1", "lane2", "drain_a", "drain_b", "front", "seq", "bus"]
KINDS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "xnor2", "mux2", "a21oi", "o21ai", "dff", "tie"]
SPARE = re.compile(r"spare_(" + "|".join(REGIONS) + r")_(" + "|".join(KINDS) + r")_(\d+)")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def say(text):
    print(f"spare_table: {text}", flush=True)


def fail(problems):
    for problem in problems:
        say(problem)
    print("spare_table: FAIL", flush=True)
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_block(path):
    if not os.path.isfile(path):
        fail([f"{path} is missing"])
    say(f"reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Spares by name, with the function's cell count beside them
def find_spares(block, database):
    spares = {}
    function_cells = 0
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster()
        if name.startswith("spare_"):
            match = SPARE.fullmatch(name)
            if not match:
                fail([f"the spare name {name} in {database} is not parsed"])
            spares[name] = (match.group(1), match.group(2), int(match.group(3)), inst)
        elif not master.isBlock() and not master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            function_cells += 1
    if not spares:
        fail([f"no spare cell in {database}"])
    return spares, function_cells


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def pin_nets(inst):
    return {iterm.getMTerm().getName(): iterm.getNet().getName() if iterm.getNet() else ""
            for iterm in signal_pins(inst)}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def on_tie_low(net):
    source = driver(net) if net else None
    return source is not None and source.getMaster().getName() == "sg13g2_tielo"


def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())


# A spare is used when an input leaves its tie net or its output gets a load. A flop counts as used by its D pin
# alone, because its clock, reset and scan pins and its Q are connected in every revision.
def looks_used(inst, kind):
    if kind == "dff":
        return not on_tie_low(inst.findITerm("D").getNet())
    for iterm in signal_pins(inst):
        net = iterm.getNet()
        if iterm.isInputSignal() and not on_tie_low(net):
            return True
        if iterm.isOutputSignal() and net is not None and loads(net) > 0:
            return True
    return False


def read_logic(path):
    if not os.path.isfile(path):
        fail([f"{path} is missing"])
    gates = {}
    header = False
    with open(path) as table:
        for line in table:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if not header:
                if fields != ["cluster", "kind", "name", "pins"]:
                    fail([f"{path} has no logic table header"])
                header = True
            elif fields[0] != "join":
                pins = dict(pair.split("=", 1) for pair in fields[3:])
                gates[fields[2]] = (fields[0], fields[1], pins)
    if not gates:
        fail([f"{path} holds no gate"])
    return gates


# Name the gate of the logic table that each used spare carries
# A gate's output net is a1_<gate>. A flop keeps its old Q net, so it is found from its D net instead: either
# a1_<source> or the Q net of another used flop, whose gate is then the source.
def explain(used, spares, gates):
    carried = {}
    problems = []
    flops = [name for name in used if spares[name][1] == "dff"]
    for name in used:
        region, kind, number, inst = spares[name]
        if kind == "dff":
            continue
        outputs = [iterm.getNet() for iterm in signal_pins(inst) if iterm.isOutputSignal() and iterm.getNet()]
        gate = outputs[0].getName()[3:] if outputs and outputs[0].getName().startswith("a1_") else None
        if gate is None:
            problems.append(f"{name} looks used in A1 but drives no a1_ net")
        elif gate not in gates or gates[gate][:2] != (region, kind):
            problems.append(f"{name} drives a1_{gate}, which is no {region} {kind} gate of the logic table")
        else:
            carried[name] = gate
    while flops:
        progress = False
        for name in list(flops):
            region, kind, number, inst = spares[name]
            net = inst.findITerm("D").getNet()
            source = driver(net)
            if net.getName().startswith("a1_"):
                wanted = net.getName()[3:]
            elif source is not None and source.getName() in carried and spares[source.getName()][1] == "dff":
                wanted = carried[source.getName()]
            elif source is not None and source.getName() in flops:
                continue
            else:
                problems.append(f"{name} looks used in A1 but its D net {net.getName()} is no a1_ net or used flop")
                flops.remove(name)
                continue
            matches = [gate for gate, (cluster, row_kind, pins) in gates.items()
                       if (cluster, row_kind) == (region, "dff") and pins.get("D") == "g:" + wanted]
            if len(matches) == 1:
                carried[name] = matches[0]
            else:
                problems.append(f"{name} takes D from {wanted}, which feeds {len(matches)} {region} flops "
                                "of the logic table")
            flops.remove(name)
            progress = True
        if not progress:
            problems += [f"{name} looks used in A1 but its D comes only from a loop of spare flops" for name in flops]
            break
    for gate in gates:
        holders = [name for name, carried_gate in carried.items() if carried_gate == gate]
        if len(holders) != 1:
            problems.append(f"gate {gate} of the logic table is on {len(holders)} spares in A1")
    return carried, problems


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Spare cell table of the floorplan document")
    parser.add_argument("database", help="revision A0's final database")
    parser.add_argument("output", help="table to write (reStructuredText)")
    parser.add_argument("clusters", nargs="?", help="TSV of each region's spare box in um, for the layout picture")
    parser.add_argument("--a1", help="revision A1's final database")
    parser.add_argument("--logic", help="revision A1's logic table, needed with --a1")
    parser.add_argument("--used", help="TSV of the boxes of the spares that A1 uses, for its layout picture")
    args = parser.parse_args()
    if args.a1 and not args.logic:
        fail(["--a1 needs --logic"])
    if args.used and not args.a1:
        fail(["--used needs --a1"])

    # Count the spares of A0
    block = read_block(args.database)
    spares, function_cells = find_spares(block, args.database)
    counts = collections.Counter((kind, region) for region, kind, number, inst in spares.values())
    spares_count = sum(count for (kind, region), count in counts.items() if kind != "tie")
    ties = counts.total() - spares_count
    say(f"{spares_count} spares and {ties} tie cells in A0 beside {function_cells} function cells")

    # Check that A0 uses none
    used_a0 = sorted(name for name, (region, kind, number, inst) in spares.items()
                     if kind != "tie" and looks_used(inst, kind))
    if used_a0:
        fail([f"{name} looks used in A0" for name in used_a0])
    say("A0 uses no spare")

    # Find and explain the spares that A1 uses
    used = []
    carried = {}
    rewired = {}
    reset_tie_high = []
    if args.a1:
        gates = read_logic(args.logic)
        block_a1 = read_block(args.a1)
        spares_a1, _ = find_spares(block_a1, args.a1)
        problems = [f"{name} is in A0 but not in A1" for name in sorted(set(spares) - set(spares_a1))]
        problems += [f"{name} is in A1 but not in A0" for name in sorted(set(spares_a1) - set(spares))]
        for name in sorted(set(spares) & set(spares_a1)):
            region, kind, number, inst = spares_a1[name]
            before = pin_nets(spares[name][3])
            after = pin_nets(inst)
            outputs = {iterm.getMTerm().getName() for iterm in signal_pins(inst) if iterm.isOutputSignal()}
            changed = sorted((pin for pin in after if after[pin] != before.get(pin, "")),
                             key=lambda pin: (pin in outputs, pin))
            if kind != "tie" and looks_used(inst, kind):
                used.append(name)
                rewired[name] = changed
                reset = inst.findITerm("RESET_B")
                source = driver(reset.getNet()) if reset and reset.getNet() else None
                if "RESET_B" in changed and source and source.getMaster().getName() == "sg13g2_tiehi":
                    reset_tie_high.append(name)
            elif changed:
                problems.append(f"{name} looks free in A1 but pins {', '.join(changed)} were rewired")
        carried, more = explain(used, spares_a1, gates)
        problems += more
        if problems:
            fail(problems)
        say(f"A1 uses {len(used)} spares, each explained by a gate of the logic table")

    # Order by region, kind and number
    used.sort(key=lambda name: (REGIONS.index(spares[name][0]), KINDS.index(spares[name][1]), spares[name][2]))
    used_counts = collections.Counter(spares[name][0] for name in used)

    # Count table
    header = ["Kind"] + REGIONS + ["all"]
    rows = []
    for kind in KINDS:
        row = [counts[(kind, region)] for region in REGIONS]
        if sum(row):
            rows.append([kind] + row + [sum(row)])
    totals = [sum(counts[(kind, region)] for kind in KINDS if kind != "tie") for region in REGIONS]
    rows.append(["spares (ties left out)"] + totals + [spares_count])
    if args.a1:
        row = [used_counts[region] for region in REGIONS]
        rows.append(["used in A1"] + row + [sum(row)])
        row = [total - used_counts[region] for total, region in zip(totals, REGIONS)]
        rows.append(["free in A1"] + row + [sum(row)])

    # Text and list of used spares
    sources = shown(args.database) + " (revision A0)"
    if args.a1:
        sources += "\n   and " + shown(args.a1) + " (revision A1), with " + shown(args.logic)
    lines = [f".. Generated by scripts/flow/spare_table.py from {sources}; do not edit.", ""]
    lines += list_table(header, rows)
    text = (f"The block holds {spares_count} spare cells and {ties} tie cells for their inputs, beside "
            f"{function_cells:,} standard cells of the function (fill cells left out). Revision A0 uses none of the "
            "spares.")
    if args.a1:
        regions = [region for region in REGIONS if used_counts[region]]
        text += (f" Revision A1 uses {len(used)} of them, in the {' and '.join(regions)} clusters, and leaves "
                 f"{spares_count - len(used)} free. A spare gate counts as used when an input has left its tie-low net "
                 "or its output drives a load, and a spare flop when its D pin has left its tie-low net.")
    lines += textwrap.wrap(text, 100) + [""]
    if args.a1:
        text = ("The spares that revision A1 uses are listed below, each with the gate of A1's logic table that it "
                "carries and the pins that A1 rewires on it. Every spare not listed is free in both revisions.")
        lines += textwrap.wrap(text, 100) + [""]
        rows = [[f"``{name}``", spares[name][1], spares[name][0], f"``{carried[name]}``", ", ".join(rewired[name])]
                for name in used]
        lines += list_table(["Instance", "Kind", "Region", "Gate", "Pins rewired"], rows, [30, 10, 10, 34, 16])
        if reset_tie_high:
            text = ("A1 also moves the RESET_B pins of " + " and ".join(f"``{name}``" for name in reset_tie_high)
                    + " to a tie-high net, because the stages that they carry have no reset.")
            lines += textwrap.wrap(text, 100) + [""]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    say(f"table written to {args.output}")

    # Boxes for the layout pictures
    dbu = block.getDbUnitsPerMicron()
    if args.clusters:
        clusters = {}
        for region, kind, number, inst in spares.values():
            box = inst.getBBox()
            old = clusters.get(region, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            clusters[region] = (min(old[0], box.xMin()), min(old[1], box.yMin()),
                                max(old[2], box.xMax()), max(old[3], box.yMax()))
        os.makedirs(os.path.dirname(os.path.abspath(args.clusters)), exist_ok=True)
        with open(args.clusters, "w") as out:
            out.write("region\tx0_um\ty0_um\tx1_um\ty1_um\n")
            for region, box in sorted(clusters.items()):
                out.write(region + "\t" + "\t".join(f"{value / dbu:.2f}" for value in box) + "\n")
        say(f"{len(clusters)} cluster boxes written to {args.clusters}")
    if args.used:
        os.makedirs(os.path.dirname(os.path.abspath(args.used)), exist_ok=True)
        with open(args.used, "w") as out:
            out.write("instance\tkind\tregion\tgate\tx0_um\ty0_um\tx1_um\ty1_um\n")
            for name in used:
                box = spares_a1[name][3].getBBox()
                values = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                out.write("\t".join([name, spares[name][1], spares[name][0], carried[name]]) + "\t"
                          + "\t".join(f"{value / dbu:.2f}" for value in values) + "\n")
        say(f"{len(used)} used spare boxes written to {args.used}")
    print("spare_table: PASS", flush=True)


main()
