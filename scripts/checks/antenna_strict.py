#!/usr/bin/env python3
"""Antenna ratios of the GDS with no credit for a driver that only a higher metal joins.

The kit's antenna deck takes any net that has diffusion somewhere as protected, even where the
diffusion joins the gate only through a metal above the one being judged, and a small driver's
drain counts as a diode.  This check writes a copy of the kit's deck at run time with that credit
taken away (a net is protected only by more than 0.16 um2 of diode area at the layer judged), runs
it, and fails on every item it reports.

    antenna_strict.py run GDS --top btf --build DIR
    antenna_strict.py judge REPORT.lyrdb
    antenna_strict.py list GDS --top btf --build DIR --table ITEMS.tsv

The list action runs the same deck for the flow's ECO and writes each item's gate box to a table
instead of judging; it still fails when the deck can't run or its report can't be read.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

NAME = "antenna_strict"
TIME_LIMIT = 3600

# Each edit of the kit's deck, with the number of places it must match
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },', 1),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"", 1),
]


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def write_deck(build):
    """Write the stricter deck from the kit's own, failing if any edit finds no place."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    with open(source) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's deck has {found} places for an edit that needs {count}: {old}")
        text = text.replace(old, new)
    lines = text.split("\n")
    script_lines = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_lines) != 1:
        fail(f"the kit's deck has {len(script_lines)} script_dir lines, 1 expected")
    lines[script_lines[0]] = f"script_dir = '{decks}'"
    deck = os.path.join(build, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines))
    return deck


def read_items(report):
    """Return (category, box, largest ratio) of each item; a report that can't be read fails."""
    if not os.path.isfile(report):
        fail(f"no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"the report {report} can't be read: {error}")
    items = root.find("items")
    if items is None or root.find("categories") is None:
        fail(f"the report {report} has no categories or items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        polygon = None
        worst = 0.0
        for value in item.find("values").findall("value") if item.find("values") is not None else []:
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            elif "] float: " in text:
                worst = max(worst, float(text.rsplit(" ", 1)[1]))
        if polygon is None:
            fail(f"an item of category {category} in {report} has no gate polygon")
        try:
            points = [tuple(float(number) for number in point.split(",")) for point in polygon.strip("()").split(";")]
        except ValueError:
            fail(f"the polygon '{polygon}' in {report} can't be read")
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        found.append((category, (min(xs), min(ys), max(xs), max(ys)), worst))
        print(f"{NAME}: {category} gate {polygon}, largest ratio {worst:.1f}")
    print(f"{NAME}: {len(found)} items in {report}")
    return found


def judge(report):
    """Fail on every item of the report; a report that can't be read fails too."""
    count = len(read_items(report))
    if count:
        fail(f"{count} items (a gate shape at a layer each) break the antenna rules with no credit for distant drivers")
    print(f"{NAME}: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["run", "judge", "list"])
    parser.add_argument("path", help="the GDS to run on, or the report to judge")
    parser.add_argument("--top", default="btf")
    parser.add_argument("--build", default="build/checks/antenna")
    parser.add_argument("--table", help="with list: the table of items to write")
    args = parser.parse_args()
    if args.action == "judge":
        judge(args.path)
        return
    if not os.path.isfile(args.path):
        fail(f"no layout {args.path}")
    os.makedirs(args.build, exist_ok=True)
    deck = write_deck(args.build)
    report = os.path.join(args.build, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.path)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}"]
    log = os.path.join(args.build, "antenna_strict.log")
    print(f"{NAME}: running the stricter deck on {args.path}, log in {log}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except FileNotFoundError:
        fail("klayout is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not finish in {TIME_LIMIT} s")
    if result.returncode != 0:
        fail(f"klayout ended with exit code {result.returncode}, see {log}")
    if args.action == "run":
        judge(report)
        return

    # Write the items for the ECO
    if not args.table:
        fail("list needs --table")
    items = read_items(report)
    with open(args.table, "w") as handle:
        handle.write("# category\txmin\tymin\txmax\tymax\tratio (um), from antenna_strict.py list\n")
        for category, box, worst in items:
            handle.write(f"{category}\t{box[0]:.3f}\t{box[1]:.3f}\t{box[2]:.3f}\t{box[3]:.3f}\t{worst:.1f}\n")
    print(f"{NAME}: {len(items)} items written to {args.table}")


if __name__ == "__main__":
    main()
