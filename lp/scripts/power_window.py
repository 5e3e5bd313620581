#!/usr/bin/env python3
# Dwell-window power against revision A1's

import argparse
import json
import sys


def say(text):
    print(f"power_window: {text}", flush=True)


def reference(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2:
                raise ValueError(f"{path} line {number} is not parsed: '{text}'")
            figures[fields[0]] = float(fields[1])
    for name in ("power_mw", "macro_power_mw", "from_ns", "to_ns"):
        if name not in figures:
            raise ValueError(f"{path} gives no {name}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of sign-off's power check over the window")
    parser.add_argument("reference", help="revision A1's figures over the same window")
    parser.add_argument("--cut", type=float, default=0.10, help="least share below the reference")
    args = parser.parse_args()

    # Read both figures and the window that each was counted over
    a1 = reference(args.reference)
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            raise ValueError(f"{args.report} gives no {name}")
    window = a1["to_ns"] - a1["from_ns"]
    if abs(figures["workload_ns"] - window) > 0.5:
        raise ValueError(f"{args.report} counts {figures['workload_ns']} ns, the reference window is {window} ns")

    # Hold the whole figure to the cut below A1's, and show the SRAMs' share beside it
    limit = a1["power_mw"] * (1.0 - args.cut)
    say(f"revision A1: {a1['power_mw']:.3f} mW, SRAM macros {a1['macro_power_mw']:.3f} mW, over {window:.0f} ns")
    say(f"this part:   {figures['power_mw']:.3f} mW, SRAM macros {figures['macro_power_mw']:.3f} mW")
    change = figures["power_mw"] / a1["power_mw"] - 1.0
    if figures["power_mw"] > limit:
        say(f"{change * 100:+.1f}% against A1, more than the {limit:.3f} mW allowed ({args.cut * 100:.0f}% below A1)")
        return 1
    say(f"{change * 100:+.1f}% against A1, within the {limit:.3f} mW allowed ({args.cut * 100:.0f}% below A1)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, json.JSONDecodeError) as error:
        say(str(error))
        status = 1
    print(f"power_window: {'PASS' if status == 0 else 'FAIL'}", flush=True)
    sys.exit(status)
