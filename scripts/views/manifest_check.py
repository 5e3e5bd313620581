#!/usr/bin/env python3
# Manifest check of the hand-off views

import argparse
import re
import sys
from pathlib import Path

from manifest import file_hash, view_files

ENTRY = re.compile(r"([0-9a-f]{64})  (\S+)")


class CheckError(Exception):
    pass


def say(text):
    print(f"manifest: {text}", flush=True)


def read_manifest(path, files):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    entries = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = ENTRY.fullmatch(line)
        if not match:
            problems.append(f"{path} line {number} is not parsed: '{line}'")
            continue
        digest, name = match.groups()
        if name in entries:
            problems.append(f"{path} line {number} lists {name} a second time")
        entries[name] = digest
    for name in files:
        if name not in entries:
            problems.append(f"{path} has no entry for {name}")
    for name in entries:
        if name not in files:
            problems.append(f"{path} lists {name}, which is no hand-off view")
    say(f"read {path}: {len(entries)} entries")
    return entries, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed", type=Path)
    parser.add_argument("fresh", type=Path)
    parser.add_argument("--built", type=Path, help="folder whose files the fresh manifest must match")
    parser.add_argument("--design", default="btf", help="design that names every view")
    args = parser.parse_args()
    files = view_files(args.design)

    # Read both manifests
    committed, problems = read_manifest(args.committed, files)
    fresh, fresh_problems = read_manifest(args.fresh, files)
    problems += fresh_problems

    # Hash the built files again
    if args.built:
        for name in files:
            path = args.built / name
            if not path.is_file():
                problems.append(f"{path} is missing")
                continue
            if name in fresh and file_hash(path) != fresh[name]:
                problems.append(f"{path} does not match the fresh manifest, which is stale")
            else:
                say(f"{name} matches the fresh manifest")

    # Compare entry by entry
    for name in files:
        if name in committed and name in fresh:
            if committed[name] == fresh[name]:
                say(f"{name}: same")
            else:
                problems.append(f"{name} differs: committed {committed[name][:12]}, fresh {fresh[name][:12]}")

    for problem in problems:
        say(problem)
    if problems:
        say(f"{len(problems)} problem{'s' if len(problems) != 1 else ''}")
        return 1
    say(f"all {len(files)} views agree")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (CheckError, OSError, ValueError) as error:
        say(str(error))
        status = 1
    print(f"manifest: {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)
