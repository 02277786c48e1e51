#!/usr/bin/env python3
"""Patched copy of the sources for the functional ECO, and its design file."""
import argparse
import json
import os
import shutil
import subprocess
import sys

# The folders that a patch may touch. Everything else is read from the
# checkout as it stands.
COPIED = ["rtl", "tb"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file of the frozen top")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in order")
    args = parser.parse_args()

    source = os.path.join(args.out, "src")
    if os.path.exists(source):
        shutil.rmtree(source)
    for folder in COPIED:
        shutil.copytree(folder, os.path.join(source, folder))

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source],
                                    stdin=stream, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        for line in result.stdout.splitlines():
            if line.startswith("Hunk") and ("offset" in line or "fuzz" in line):
                sys.exit(f"eco_sources: {patch} applies only with {line.split(' ', 2)[2]}")

    # The patched design keeps the frozen top's bench, settings and
    # constraints, and takes its RTL from the copy.
    with open(args.design) as stream:
        design = json.load(stream)
    design["files"] = [os.path.join(source, name) for name in design["files"]]
    design["inc"] = [os.path.join(source, name) for name in design["inc"]]
    for name in design["files"]:
        if not os.path.isfile(name):
            sys.exit(f"eco_sources: {name} is not in the patched copy")
    with open(os.path.join(args.out, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {source}")


if __name__ == "__main__":
    main()
