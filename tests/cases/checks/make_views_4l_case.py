#!/usr/bin/env python3
# Three-lane views under the derivative's name

import re
import sys
from pathlib import Path

USAGE = "usage: make_views_4l_case.py VIEWS_FOLDER OUTPUT_FOLDER"
MODELS = ["slow", "typ", "fast", "shift_slow", "shift_typ", "shift_fast"]


def say(text):
    print(f"make_views_4l_case: {text}", flush=True)


def rename(text, pattern, replacement, path):
    renamed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count == 0:
        sys.exit(f"make_views_4l_case: {path} has nothing that matches {pattern}")
    return renamed, count


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    source = Path(sys.argv[1])
    output = Path(sys.argv[2])
    output.mkdir(parents=True, exist_ok=True)

    # Rename the macro of the abstract
    # Every name then matches btf_4l, and only the 48-bit sample and excitation buses are wrong for four lanes.
    path = source / "btf.lef"
    text, count = rename(path.read_text(), r"^(MACRO|  FOREIGN|END) btf\b", r"\1 btf_4l", path)
    if count != 3:
        sys.exit(f"make_views_4l_case: {path} names its macro {count} times, 3 expected")
    (output / "btf_4l.lef").write_text(text)
    say(f"wrote {output / 'btf_4l.lef'}")

    # Rename the cell of every timing model
    for model in MODELS:
        path = source / f"btf_{model}.lib"
        text, count = rename(path.read_text(), r'^(\s*cell \()"btf"\)', r'\1"btf_4l")', path)
        if count != 1:
            sys.exit(f"make_views_4l_case: {path} holds {count} cells named btf, 1 expected")
        (output / f"btf_4l_{model}.lib").write_text(text)
        say(f"wrote {output / f'btf_4l_{model}.lib'}")


if __name__ == "__main__":
    main()
