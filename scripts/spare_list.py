#!/usr/bin/env python3
"""List of a level's spare cells, from its final DEF, for the hand-off."""
import argparse
import csv
import os
import sys

from spares import KINDS, Failure, Layout, find_spares, flow_settings, mark_used, read_lefs

COLUMNS = ("name", "kind", "master", "x_um", "y_um", "orientation", "level", "used")


def write_list(args):
    layout = Layout(args.def_file)
    lefs, _ = flow_settings(layout.design, args.partition_dir)
    masters, _ = read_lefs(lefs + args.lef)
    spares, unparsed = find_spares(layout, masters)
    if unparsed:
        raise Failure(f"{len(unparsed)} cells named spare_* do not follow spare_NNN_kind_n, such as {unparsed[0]}")
    if not spares:
        raise Failure(f"{args.def_file} has no spare cells")
    unknown = sorted({spare.component.master for spare in spares} - set(masters))
    if unknown:
        raise Failure(f"no LEF gives the spare masters {', '.join(unknown)}")
    unplaced = [spare.name for spare in spares if not spare.component.placed]
    if unplaced:
        raise Failure(f"{len(unplaced)} spares are not placed, such as {unplaced[0]}")
    mark_used(layout, spares, masters)

    order = {kind: index for index, kind in enumerate(KINDS)}
    spares.sort(key=lambda spare: (spare.group, order.get(spare.kind, len(order)), spare.kind, spare.index))
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# written by scripts/spare_list.py from {os.path.basename(args.def_file)} of {layout.design}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        for spare in spares:
            component = spare.component
            writer.writerow((spare.name, spare.kind, component.master, f"{layout.um(component.x):.3f}",
                             f"{layout.um(component.y):.3f}", component.orient, layout.design,
                             "yes" if spare.used else "no"))
    used = sum(spare.used for spare in spares)
    print(f"{layout.design}: {len(spares)} spares in {len({spare.group for spare in spares})} groups, "
          f"{used} used, listed in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of a level")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--partition-dir", help="build folder of the partition, for the top's LEF")
    parser.add_argument("--lef", action="append", default=[], help="another LEF to read")
    args = parser.parse_args()
    try:
        write_list(args)
    except Failure as error:
        print(f"spare_list: {error}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
