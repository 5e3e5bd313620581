#!/usr/bin/env python3
# Cells and area by unit

import json
import re
import sys

UNITS = {
    "btf_lane": "u_lane[L].u_core",
    "btf_phase": "u_lane_front[L].u_phase",
    "btf_exc": "u_lane_front[L].u_exc",
    "btf_input": "u_input",
    "btf_delay": "u_delay",
    "btf_drift": "u_drift",
    "btf_seq": "u_seq",
    "btf_axi": "u_axi",
    "btf_drain": "u_drain",
    "btf": "top level (synchronizers, glue)",
}
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def base(name):
    """Module name without the front end's parameter or instance suffix."""
    name = name.lstrip("\\")
    if name.startswith("$paramod\\"):
        name = name.split("\\")[1]
    return name.split("$")[0]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
            name = re.match(r'[\w$]+', chunk).group(0)
            area = re.search(r'\n\s*area\s*:\s*([0-9.eE+-]+)', chunk)
            if area:
                areas[name] = float(area.group(1))
    if not areas:
        sys.exit("unit_report: no cell areas in " + " ".join(paths))
    return areas


def instance_count(name, modules, top, memo):
    if name == top:
        return 1
    if name not in memo:
        memo[name] = sum(count * instance_count(parent, modules, top, memo)
                         for parent, module in modules.items()
                         for cell, count in module["num_cells_by_type"].items()
                         if cell.lstrip("\\") == name.lstrip("\\"))
    return memo[name]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: unit_report.py STAT.json REPORT.txt LIBERTY...")
    with open(sys.argv[1]) as source:
        stat = json.load(source)
    area_of = liberty_areas(sys.argv[3:])
    modules = stat["modules"]
    tops = [name for name in modules if base(name) == "btf"]
    if len(tops) != 1:
        sys.exit(f"unit_report: expected one top module btf, found {tops}")
    top = tops[0]

    # Sum each unit's own cells over its instances
    module_names = {name.lstrip("\\") for name in modules}
    totals = {unit: {"instances": 0, "cells": 0, "buffers": 0, "area": 0.0} for unit in UNITS}
    macros = 0
    memo = {}
    for name, module in modules.items():
        unit = base(name)
        if unit not in UNITS:
            sys.exit(f"unit_report: module {name} is not a unit")
        instances = instance_count(name, modules, top, memo)
        totals[unit]["instances"] += instances
        for cell, count in module["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in module_names:
                continue
            if cell == MACRO:
                macros += count * instances
                continue
            if cell not in area_of:
                sys.exit(f"unit_report: no area for cell {cell}")
            totals[unit]["cells"] += count * instances
            totals[unit]["area"] += count * instances * area_of[cell]
            if cell.startswith("sg13g2_buf_"):
                totals[unit]["buffers"] += count * instances

    lines = [f"{'unit':34} {'module':10} {'inst':>4} {'cells':>8} {'no ABC buf':>10} {'area um2':>10}"]
    all_cells = all_plain = 0
    all_area = 0.0
    for unit, label in UNITS.items():
        entry = totals[unit]
        if entry["instances"] == 0:
            sys.exit(f"unit_report: no instance of {unit}")
        plain = entry["cells"] - entry["buffers"]
        lines.append(f"{label:34} {unit:10} {entry['instances']:4d} {entry['cells']:8d} {plain:10d} {entry['area']:10.0f}")
        all_cells += entry["cells"]
        all_plain += plain
        all_area += entry["area"]
    lines.append(f"{'standard cells':34} {'':10} {'':4} {all_cells:8d} {all_plain:10d} {all_area:10.0f}")
    lines.append(f"{'SRAM macros':34} {MACRO} x {macros}, {macros * area_of[MACRO]:.0f} um2")

    design_cells = sum(count for cell, count in stat["design"]["num_cells_by_type"].items()
                       if cell.lstrip("\\") in area_of and cell.lstrip("\\") != MACRO)
    if design_cells != all_cells:
        sys.exit(f"unit_report: units add up to {all_cells} cells, the design has {design_cells}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
