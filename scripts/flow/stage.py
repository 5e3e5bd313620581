#!/usr/bin/env python3
# Flow stage runner

import argparse
import hashlib
import os
import subprocess
import sys


def digest(args):
    hasher = hashlib.sha256()
    hasher.update(args.command.encode())
    if args.after:
        after = os.path.join(args.stamps, args.after)
        if not os.path.exists(after):
            sys.exit(f"stage {args.name}: stage {args.after} has not been built")
        with open(after, "rb") as stamp:
            hasher.update(stamp.read())
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.name}: input {path} is missing")
        hasher.update(path.encode())
        with open(path, "rb") as source:
            hasher.update(hashlib.sha256(source.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when the content of its inputs changed.")
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--after")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--command", required=True)
    args = parser.parse_args()

    stamp = os.path.join(args.stamps, args.name)
    wanted = digest(args)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as current:
            if current.read().strip() == wanted:
                print(f"stage {args.name}: up to date ({wanted[:12]})")
                return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"stage {args.name}: running ({wanted[:12]})", flush=True)
    result = subprocess.run(args.command, shell=True)
    if result.returncode != 0:
        sys.exit(f"stage {args.name}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.name}: finished without {' '.join(missing)}")
    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as out:
        out.write(wanted + "\n")
    print(f"stage {args.name}: done")


if __name__ == "__main__":
    main()
