#!/usr/bin/env python3
# Floorplan and scan check of the four-lane derivative
# The released check_floorplan.py on the derivative's floorplan and global placement, with its names below the
# top's u_btf., and three rules of its own: eight SRAMs, every drain bit on a pin in its channel, and the chain
# lengths of the derivative's plan.

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import released

check = released.load("check_floorplan")
check.SRAM_NAME = re.compile("^" + re.escape(released.PREFIX) + check.SRAM_NAME.pattern[1:])

SRAMS = 8
CLK_CHAIN_FLOPS = (640, 840)
AXI_CHAIN_FLOPS = (250, 400)


def judge(path):
    import json

    with open(path) as source:
        facts = json.load(source)
    failures = []

    def rule(condition, message):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            failures.append(message)

    try:
        rule(len(facts["macros"]) == SRAMS, f"{len(facts['macros'])} SRAMs, {SRAMS} expected at four lanes")
        drain = [name for name in facts["pins"] if name.startswith("drn_data[")]
        rule(len(drain) == 256, f"{len(drain)} drn_data pins, 256 expected")
        for chain, entry in sorted(facts["scan"]["chains"].items(), key=lambda item: int(item[0])):
            low, high = AXI_CHAIN_FLOPS if chain == "7" else CLK_CHAIN_FLOPS
            rule(low <= entry["length"] <= high, f"chain {chain} holds {entry['length']} flops, {low} to {high} planned")
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        sys.exit(f"check_floorplan: the measurements in {path} are incomplete ({error!r})")
    try:
        check.judge(path)
    except SystemExit as verdict:
        if verdict.code not in (None, 0):
            failures.append(str(verdict.code))
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failures in the derivative's rules and the released ones")
    print("check_floorplan: the derivative passes")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "measure":
        check.measure(sys.argv[2], sys.argv[3])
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
