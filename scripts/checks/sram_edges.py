#!/usr/bin/env python3
"""The kit's DRC decks on the frame around every SRAM of a GDS.

Sign-off's DRC takes the kit's SRAMs as black boxes: it checks spacing and shorts to their metal, but not the
rules between an SRAM's drawn shapes and those of a neighbouring SRAM or cell, such as the NWell space (NW.b)
of two SRAMs whose edges meet. This check cuts a strip along each edge of every SRAM out of the GDS, runs the
kit's main deck (ihp-sg13g2.drc) and its maximal deck (rule_decks/sg13g2_maximal.drc) on the strips in flat
mode, and fails on every marker that lies more than the cut margin inside the strips and that the strips of an
SRAM of the same orientation, cut alone, do not give at the same place. The strips reach --reach um to each
side of an edge. Markers within --margin um of a cut line come from the cut (a shape cut short, a tie cut away)
and are not counted; an SRAM alone gives the kit's own markers, which are the kit's.

    sram_edges.py run GDS --top btf --build DIR [--expect 6] [--threads 4] [--box X0 Y0 X1 Y1]

--box keeps only the part of the strips inside that box. The check fails when a deck can't run, its report is
missing or can't be read, or the number of SRAMs is not the one expected.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

NAME = "sram_edges"
MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TIME_LIMIT = 3600
DECKS = [("main", "ihp-sg13g2.drc"), ("maximal", os.path.join("rule_decks", "sg13g2_maximal.drc"))]


def fail(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    drc = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    lef = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{MACRO}.lef")
    for path in [os.path.join(drc, deck) for _, deck in DECKS] + [lef]:
        if not os.path.isfile(path):
            fail(f"the kit's file {path} is missing")
    return drc, lef


def macro_size(lef):
    """The SRAM's outline from the kit's LEF (the GDS cell's NWell reaches past it)."""
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[1]), float(words[3].rstrip(";"))
    fail(f"no SIZE line in {lef}")


def strips(boxes, reach):
    """A strip along each edge of each SRAM outline, reach um to either side."""
    found = []
    for x0, y0, x1, y1 in boxes:
        found += [
            ("bottom", db.DBox(x0 - reach, y0 - reach, x1 + reach, y0 + reach)),
            ("top", db.DBox(x0 - reach, y1 - reach, x1 + reach, y1 + reach)),
            ("left", db.DBox(x0 - reach, y0 - reach, x0 + reach, y1 + reach)),
            ("right", db.DBox(x1 - reach, y0 - reach, x1 + reach, y1 + reach)),
        ]
    return found


def cut(layout, top, windows, path, alone=None, pitch=0.0):
    """Write the shapes inside the windows, flat, to a GDS of one cell named clip.

    With alone, a list of (SRAM cell, transformation, windows), only those SRAMs' shapes inside their own windows
    are written, the n-th moved right by n times the pitch, so that each stands alone."""
    out = db.Layout()
    out.dbu = layout.dbu
    clip = out.create_cell("clip")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        if alone is None:
            for window in windows:
                box = window.to_itype(layout.dbu)
                region += db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        else:
            for number, (cell_index, trans, own) in enumerate(alone):
                shift = db.Trans(round(number * pitch / layout.dbu), 0)
                for window in own:
                    box = window.to_itype(layout.dbu)
                    shapes = db.Region(layout.cell(cell_index).begin_shapes_rec_touching(index, trans.inverted() * box))
                    region += (shapes.transformed(trans) & db.Region(box)).transformed(shift)
        region.merge()
        if not region.is_empty():
            clip.shapes(out.layer(info)).insert(region)
    out.write(path)


def run_deck(drc, deck, gds, report, log, threads):
    gds, report, log = (os.path.abspath(path) for path in (gds, report, log))
    command = ["klayout", "-b", "-r", os.path.join(drc, deck), "-rd", f"input={gds}", "-rd", "topcell=clip",
               "-rd", f"report={report}", "-rd", f"log={log}.deck", "-rd", f"threads={threads}",
               "-rd", "run_mode=flat"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{deck} on {gds} timed out after {TIME_LIMIT} s")
        except OSError as error:
            fail(f"klayout could not start: {error}")
    if status != 0:
        fail(f"{deck} on {gds} ended with exit {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"{deck} on {gds} wrote no report {report}")


def markers(report):
    """Each marker as (rule, box in um, text), failing on any value that is not a shape."""
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:  # the report can't be read
        fail(f"can't read {report}: {error}")
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        if cell is not None and cell.name() != "clip":
            fail(f"{report}: marker of {rule} in cell {cell.name()}, the flat run should give only cell clip")
        box = None
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            elif value.is_box():
                shape = value.box()
            elif value.is_path():
                shape = value.path().bbox()
            elif value.is_string() or value.is_float() or value.is_text():
                continue
            else:
                fail(f"{report}: marker of {rule} has a value that is not a shape: {value.to_s()}")
            box = shape if box is None else box + shape
        if box is None:
            fail(f"{report}: marker of {rule} has no shape")
        found.append((rule, box))
    return found


def key(rule, box):
    return (rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["run"])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", type=int, help="number of SRAMs the GDS must hold")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reach", type=float, default=8.0, help="um to each side of an SRAM edge")
    parser.add_argument("--margin", type=float, default=3.0, help="um inside a cut line in which markers are the cut's")
    parser.add_argument("--box", type=float, nargs=4, help="keep only the strips inside this box (um)")
    args = parser.parse_args()
    if args.margin >= args.reach:
        fail("the margin must be less than the reach, or no marker could count")

    drc, lef = kit_paths()
    width, height = macro_size(lef)
    if not os.path.isfile(args.gds):
        fail(f"the GDS {args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    macro = layout.cell(MACRO)
    if macro is None:
        fail(f"no cell {MACRO} in {args.gds}")

    srams = []
    boxes = []
    for instance in top.each_inst():
        if instance.cell_index != macro.cell_index():
            continue
        if instance.is_regular_array():
            fail(f"an array of {MACRO} in {args.top}, expected single instances")
        trans = instance.cplx_trans
        srams.append((macro.cell_index(), trans))
        outline = trans * db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        boxes.append(outline.to_dtype(layout.dbu))
    print(f"{NAME}: {len(srams)} instances of {MACRO} in {args.top}")
    if not srams:
        fail("no SRAM found")
    if args.expect is not None and len(srams) != args.expect:
        fail(f"{len(srams)} SRAMs found, {args.expect} expected")
    for x0y0 in sorted((box.left, box.bottom) for box in boxes):
        print(f"{NAME}: SRAM at ({x0y0[0]:.3f}, {x0y0[1]:.3f})")

    # The strips of each SRAM, inside the box if one is given
    limit = db.DBox(*args.box) if args.box else None
    own_windows = []
    for box in boxes:
        own_windows.append([])
        for side, window in strips([(box.left, box.bottom, box.right, box.top)], args.reach):
            if limit is not None:
                window = window & limit
                if window.empty() or window.width() <= 2 * args.margin or window.height() <= 2 * args.margin:
                    continue
            own_windows[-1].append(window)
    windows = [window for found in own_windows for window in found]
    if not windows:
        fail("no strip lies inside the box")
    dbu = layout.dbu
    frame = db.Region()
    for window in windows:
        frame.insert(window.to_itype(dbu))
    frame.merge()
    inner = frame.sized(-round(args.margin / dbu))
    print(f"{NAME}: {len(windows)} strips, {frame.area() * dbu * dbu:.0f} um2, reach {args.reach} um, "
          f"margin {args.margin} um")

    os.makedirs(args.build, exist_ok=True)
    design_gds = os.path.join(args.build, "frame.gds")
    alone_gds = os.path.join(args.build, "frame_srams_alone.gds")
    for path in (design_gds, alone_gds):
        if os.path.exists(path):
            os.remove(path)
    # One SRAM of each orientation alone, with the strips of every SRAM of that orientation moved to it, and moved
    # right by a pitch wider than the whole frame; the kit's own markers of every other SRAM of that orientation are
    # these, moved to its place
    extent = db.DBox()
    for box in boxes:
        extent += box.enlarged(args.reach, args.reach)
    pitch = extent.width() + 100.0
    examples = {}
    for (cell_index, trans), found in zip(srams, own_windows):
        code = (trans.rot(), trans.is_mirror())
        if code not in examples:
            examples[code] = (cell_index, trans, [])
        example = examples[code][1]
        shift = (example.disp - trans.disp) * dbu
        for window in found:
            moved = window.moved(shift.x, shift.y)
            if moved not in examples[code][2]:
                examples[code][2].append(moved)
    alone = list(examples.values())
    print(f"{NAME}: {len(alone)} orientations of the SRAM, each cut alone for the kit's own markers")
    cut(layout, top, windows, design_gds)
    cut(layout, top, windows, alone_gds, alone=alone, pitch=pitch)
    origins = {code: trans.disp for code, (_, trans, _) in examples.items()}

    counted = []
    # The four deck runs side by side, since a flat run uses about one core whatever its thread count
    runs = [(deck_name, deck, label, gds) for deck_name, deck in DECKS
            for label, gds in (("design", design_gds), ("alone", alone_gds))]
    for deck_name, _, label, _ in runs:
        report = os.path.join(args.build, f"{label}_{deck_name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
    workers = max(1, min(args.threads, len(runs)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        started = [pool.submit(run_deck, drc, deck, gds, os.path.join(args.build, f"{label}_{deck_name}.lyrdb"),
                               os.path.join(args.build, f"{label}_{deck_name}.log"), max(1, args.threads // workers))
                   for deck_name, deck, label, gds in runs]
        for future in started:
            future.result()
    for deck_name, deck in DECKS:
        results = {}
        for label in ("design", "alone"):
            results[label] = markers(os.path.join(args.build, f"{label}_{deck_name}.lyrdb"))
        # The kit's own markers, relative to the origin of the SRAM that gave them, by orientation
        kit_own = set()
        codes = list(examples)
        for rule, box in results["alone"]:
            number = int((box.center().x - extent.left + 50.0) // pitch)
            if not 0 <= number < len(codes):
                fail(f"a marker of {rule} on the SRAMs alone lies outside every SRAM's place: {box}")
            origin = origins[codes[number]]
            kit_own.add((codes[number], key(rule, box.moved(-number * pitch - origin.x * dbu, -origin.y * dbu))))
        inside = 0
        for rule, box in results["design"]:
            probe = db.Region(box.enlarged(dbu, dbu).to_itype(dbu))
            if not probe.interacting(inner).is_empty():
                inside += 1
                own = any((code, key(rule, box.moved(-trans.disp.x * dbu, -trans.disp.y * dbu))) in kit_own
                          for (_, trans), code in zip(srams, [(t.rot(), t.is_mirror()) for _, t in srams]))
                if not own:
                    counted.append((deck_name, rule, box))
        print(f"{NAME}: {deck_name} deck: {len(results['design'])} markers on the frame, {inside} inside the margin, "
              f"{len(results['alone'])} on the SRAMs alone")

    table = os.path.join(args.build, "markers.tsv")
    with open(table, "w") as handle:
        handle.write("deck\trule\tx0\ty0\tx1\ty1\n")
        for deck_name, rule, box in counted:
            handle.write(f"{deck_name}\t{rule}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
    if counted:
        rules = {}
        for deck_name, rule, box in counted:
            rules.setdefault((deck_name, rule), []).append(box)
        for (deck_name, rule), found in sorted(rules.items()):
            places = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in found[:3])
            print(f"{NAME}: {deck_name} {rule}: {len(found)} markers, at {places}")
        fail(f"{len(counted)} markers on the SRAM frame, listed in {table}")
    print(f"{NAME}: no marker on the SRAM frame beyond the kit's own")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
