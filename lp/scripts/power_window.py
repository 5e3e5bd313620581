#!/usr/bin/env python3
# Dwell-window power of btf-lp against revision A1's over the same window
#
# Both figures are sign-off's power checks over the window, A1's and the implementation's, run from the same make
# signoff, so the judgement is always against the A1 that ships beside the implementation.

import argparse
import json
import sys
import tomllib


def say(text):
    print(f"power_window: {text}", flush=True)


def window(path):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    for name in ("from_ns", "to_ns"):
        if name not in power:
            raise ValueError(f"{path} sets no [power] {name}")
    return float(power["from_ns"]), float(power["to_ns"])


def figures(path, name):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of '{report.get('name')}', {name} expected")
    found = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "workload_ns"):
        if figure not in found:
            raise ValueError(f"{path} gives no {figure}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of btf-lp's sign-off power check over the window")
    parser.add_argument("a1_report", help="report.json of revision A1's sign-off power check over the same window")
    parser.add_argument("--config", required=True, help="btf-lp's sign-off configuration of the window")
    parser.add_argument("--a1-config", required=True, help="revision A1's sign-off configuration of the window")
    parser.add_argument("--cut", type=float, default=0.10, help="least share below A1's figure")
    args = parser.parse_args()

    # Both configurations must count the same window, and both reports that many nanoseconds
    span = window(args.config)
    if window(args.a1_config) != span:
        raise ValueError(f"{args.config} counts {span[0]:.0f} to {span[1]:.0f} ns, {args.a1_config} "
                         f"{window(args.a1_config)[0]:.0f} to {window(args.a1_config)[1]:.0f} ns")
    length = span[1] - span[0]
    lp = figures(args.report, "btf-lp")
    a1 = figures(args.a1_report, "btf-a1")
    for path, found in ((args.report, lp), (args.a1_report, a1)):
        if abs(found["workload_ns"] - length) > 0.5:
            raise ValueError(f"{path} counts {found['workload_ns']} ns, the window is {length:.0f} ns")

    # Hold the whole figure to the cut below A1's, and show the SRAMs' share beside it
    limit = a1["power_mw"] * (1.0 - args.cut)
    say(f"window {span[0]:.0f} to {span[1]:.0f} ns")
    say(f"revision A1: {a1['power_mw']:.3f} mW, SRAM macros {a1['macro_power_mw']:.3f} mW ({args.a1_report})")
    say(f"btf-lp:      {lp['power_mw']:.3f} mW, SRAM macros {lp['macro_power_mw']:.3f} mW ({args.report})")
    change = lp["power_mw"] / a1["power_mw"] - 1.0
    if lp["power_mw"] > limit:
        say(f"{change * 100:+.1f}% against A1, more than the {limit:.3f} mW allowed ({args.cut * 100:.0f}% below A1)")
        return 1
    say(f"{change * 100:+.1f}% against A1, within the {limit:.3f} mW allowed ({args.cut * 100:.0f}% below A1)")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        say(str(error))
        status = 1
    print(f"power_window: {'PASS' if status == 0 else 'FAIL'}", flush=True)
    sys.exit(status)
