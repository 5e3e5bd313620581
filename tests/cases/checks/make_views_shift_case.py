#!/usr/bin/env python3
"""Write views_shift_no_arcs.lib, a bad input for scripts/views/views_agree.py.

Usage: make_views_shift_case.py SHIFT_SLOW_LIB OUTPUT
Copies a slow scan-shift timing model with every timing group taken out, so that the view check
finds no setup arc on scan_in[0] and must fail.
"""
import sys


def strip_timing(text):
    out = []
    index = 0
    removed = 0
    while True:
        start = text.find("timing() {", index)
        if start < 0:
            out.append(text[index:])
            break
        line_start = text.rfind("\n", 0, start) + 1
        out.append(text[index:line_start])
        depth = 0
        position = start
        while True:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        end = text.find("\n", position) + 1
        index = end
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    body = text[text.index("library ("):]
    stripped, removed = strip_timing(body)
    if removed == 0 or "setup_rising" in stripped:
        sys.exit("make_views_shift_case: no timing group found, or some left")
    header = ("/* Slow scan-shift timing model of the release layout from write_timing_model, with every timing\n"
              "   group taken out by tests/cases/checks/make_views_shift_case.py. Bad input for\n"
              "   scripts/views/views_agree.py. */\n")
    with open(sys.argv[2], "w") as out:
        out.write(header + stripped)
    print(f"make_views_shift_case: {removed} timing groups taken out, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
