#!/usr/bin/env python3
# Bad inputs of the released-inputs check

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "checks"))
from released_inputs import FILES, FOLDERS  # noqa: E402


def say(text):
    print(f"make_released_cases: {text}", flush=True)


def copy_tree(out):
    if out.exists():
        shutil.rmtree(out)
    for folder in FOLDERS:
        shutil.copytree(ROOT / folder, out / folder, ignore=shutil.ignore_patterns("__pycache__"))
    for name in FILES:
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, out / name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--list", type=Path, default=ROOT / "signoff" / "released_inputs.sha256")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    lines = args.list.read_text().splitlines()

    # Change one byte of a released RTL file
    tree = args.out / "changed_file"
    copy_tree(tree)
    path = tree / "rtl" / "btf_seq.sv"
    text = path.read_bytes()
    path.write_bytes(text[:-1] + (b" " if text[-1:] != b" " else b"\t"))
    say(f"{tree}: rtl/btf_seq.sv with its last byte changed")

    # Remove one constraints file
    tree = args.out / "missing_file"
    copy_tree(tree)
    (tree / "constraints" / "btf_shift.sdc").unlink()
    say(f"{tree}: constraints/btf_shift.sdc removed")

    # Add a hook that the release did not have
    tree = args.out / "new_file"
    copy_tree(tree)
    (tree / "flow" / "extra_hook.tcl").write_text("puts extra\n")
    say(f"{tree}: flow/extra_hook.tcl added")

    # Alter the first digit of the first hash in a copy of the list
    entry = next(number for number, line in enumerate(lines) if not line.startswith("#"))
    digit = "1" if lines[entry][0] == "0" else "0"
    altered = lines[:entry] + [digit + lines[entry][1:]] + lines[entry + 1:]
    (args.out / "altered_hash.sha256").write_text("\n".join(altered) + "\n")
    say(f"{args.out / 'altered_hash.sha256'}: hash of {lines[entry].split()[1]} altered")

    # Cut the last hash short
    cut = lines[:-1] + [lines[-1][:40] + lines[-1][64:]]
    (args.out / "unparsed.sha256").write_text("\n".join(cut) + "\n")
    say(f"{args.out / 'unparsed.sha256'}: last line cut to a 40-digit hash")

    # Keep only the header
    (args.out / "empty.sha256").write_text("\n".join(line for line in lines if line.startswith("#")) + "\n")
    say(f"{args.out / 'empty.sha256'}: header lines only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
