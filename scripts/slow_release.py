#!/usr/bin/env python3
"""Copy of a level's SDF whose reset synchronizer is slower from its clock, a bad input for the bench with delays."""
import argparse
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SDF of the level, with .clocks and .reached beside it")
    parser.add_argument("target", help="SDF to write, with copies of .clocks and .reached")
    parser.add_argument("--instance", default=r"u_core_reset_sync\.stage2\$_DFF_PN0_",
                        help="instance as the SDF names it, escaped")
    parser.add_argument("--add-ps", type=float, required=True, help="delay added to each clock-to-output value")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start = text.find(f"(INSTANCE {args.instance})")
    if start < 0:
        print(f"FAIL slow release: no instance {args.instance} in {args.source}")
        return 1
    end = text.find("(CELL", start)
    cell = text[start:end if end > 0 else len(text)]

    # each value of the clock-to-output path, as (min::max) or (min:typ:max)
    def slower(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + args.add_ps:.2f}",
                        match.group(2))
        return match.group(1) + values

    changed, count = re.subn(r"(\(IOPATH \(?(?:posedge )?CLK\)? QN )((?:\([^()]*\) ?)+)", slower, cell)
    if count != 1:
        print(f"FAIL slow release: {count} clock-to-output paths of {args.instance}, not 1")
        return 1
    with open(args.target, "w") as handle:
        handle.write(text[:start] + changed + text[start + len(cell):])
    for suffix in (".clocks", ".reached"):
        shutil.copyfile(args.source[:-len(".sdf")] + suffix, args.target[:-len(".sdf")] + suffix)
    print(f"slow release: {args.instance} {args.add_ps:.0f} ps slower from its clock in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
