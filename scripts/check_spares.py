#!/usr/bin/env python3
"""Spare cells of a level's layout: count, area, reach from every row site, placement."""
import argparse
import math
import re
import sys
import time

import numpy as np

from spares import KINDS, LVT, TIE_NET, Failure, Layout, find_spares, flow_settings, grid_points, mark_used, read_lefs

REACH_UM = 15.0
GRID_PITCH_UM = 20.0

# Sites are judged tile by tile, each against the spares that can be nearest
# to any point of it.
TILE_UM = 10.0


def row_sites(layout, site_width, site_height):
    """Centre of every site of every row, in um."""
    xs = []
    ys = []
    for site, x, y, count, step in layout.rows:
        step = step or round(site_width * layout.units)
        xs.append((x + step * np.arange(count) + step / 2) / layout.units)
        ys.append(np.full(count, (y + site_height * layout.units / 2) / layout.units))
    return np.concatenate(xs), np.concatenate(ys)


class Tiles:
    def __init__(self, xs, ys):
        keys = np.floor(xs / TILE_UM).astype(np.int64) * 1_000_000 + np.floor(ys / TILE_UM).astype(np.int64)
        order = np.argsort(keys, kind="stable")
        self.xs = xs[order]
        self.ys = ys[order]
        _, starts = np.unique(keys[order], return_index=True)
        self.bounds = list(zip(starts, list(starts[1:]) + [len(order)]))
        self.boxes = [(self.xs[a:b].min(), self.ys[a:b].min(), self.xs[a:b].max(), self.ys[a:b].max())
                      for a, b in self.bounds]

    def farthest(self, points):
        """Largest distance from a site to its nearest point, and that site."""
        px, py = points[:, 0], points[:, 1]
        worst = (-1.0, None)
        for (a, b), (x0, y0, x1, y1) in zip(self.bounds, self.boxes):
            # A point beyond the nearest point's farthest corner cannot be
            # nearest to any site of the tile.
            far = np.hypot(np.maximum(np.abs(px - x0), np.abs(px - x1)), np.maximum(np.abs(py - y0), np.abs(py - y1)))
            near = np.hypot(np.maximum(0, np.maximum(x0 - px, px - x1)), np.maximum(0, np.maximum(y0 - py, py - y1)))
            chosen = near <= far.min() + 1e-9
            sx = self.xs[a:b, None]
            sy = self.ys[a:b, None]
            distance = np.sqrt(((sx - px[chosen]) ** 2 + (sy - py[chosen]) ** 2).min(axis=1))
            site = int(distance.argmax())
            if distance[site] > worst[0]:
                worst = (float(distance[site]), (float(self.xs[a + site]), float(self.ys[a + site])))
        return worst


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def group_centres(spares):
    boxes = {}
    for spare in spares:
        x0, y0, x1, y1 = spare.box
        if spare.group in boxes:
            bx0, by0, bx1, by1 = boxes[spare.group]
            boxes[spare.group] = (min(x0, bx0), min(y0, by0), max(x1, bx1), max(y1, by1))
        else:
            boxes[spare.group] = spare.box
    return {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items()}


def read_level(args):
    layout = Layout(args.def_file)
    lefs, halo = flow_settings(layout.design, args.partition_dir)
    masters, sites = read_lefs(lefs + args.lef)
    missing = sorted({component.master for component in layout.components.values()} - set(masters))
    if missing:
        raise Failure(f"no LEF gives {len(missing)} masters of the DEF, such as {', '.join(missing[:4])}")
    row_sites_used = {row[0] for row in layout.rows}
    if len(row_sites_used) != 1 or next(iter(row_sites_used)) not in sites:
        raise Failure(f"the rows use sites {sorted(row_sites_used)}, of which the LEFs give "
                      f"{sorted(row_sites_used & set(sites))}")
    site = sites[next(iter(row_sites_used))]
    return layout, masters, site, halo


# negative test: a column of groups taken out

def drop_column(args):
    layout, masters, site, _ = read_level(args)
    spares, _ = find_spares(layout, masters)
    if not spares:
        raise Failure(f"{args.def_file} has no spare cells")
    centres = group_centres(spares)
    areas = layout.row_areas(site[1])
    if args.drop_column == "centre":
        # the column of the largest area nearest the middle of the die
        largest = max(areas, key=lambda area: (area[2] - area[0]) * (area[3] - area[1]))
        middle = (min(area[0] for area in areas) + max(area[2] for area in areas)) / 2
        column = min({round(x, 3) for x, _ in grid_points(largest, args.grid_pitch)}, key=lambda x: abs(x - middle))
    else:
        column = float(args.drop_column)
    groups = sorted(group for group, (x, _) in centres.items() if abs(x - column) <= 1.0)
    if not groups:
        raise Failure(f"no spare group stands within 1 um of x = {column:.3f} um")
    removed = {spare.name for spare in spares if spare.group in groups}
    tie_nets = {f"spare_{group:03d}_{side}" for group in groups for side in ("lo", "hi")}

    lines = []
    section = None
    skipping = False
    connection = re.compile(r"\(\s*(spare_\d{3}_[a-z0-9]+_\d+)\s+\S+\s*\)\s*")
    kept_components = kept_nets = 0
    for line in layout.text.splitlines(keepends=True):
        header = re.match(r"^\s*(COMPONENTS|NETS)\s+\d+\s*;", line)
        if header:
            section = header.group(1)
        elif re.match(r"^\s*END (COMPONENTS|NETS)\b", line):
            section = None
        elif section:
            entry = re.match(r"^\s*-\s+(\S+)", line)
            if entry:
                skipping = entry.group(1) in (removed if section == "COMPONENTS" else tie_nets)
                if not skipping:
                    if section == "COMPONENTS":
                        kept_components += 1
                    else:
                        kept_nets += 1
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if section == "NETS" and "spare_" in line:
                line = connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
        lines.append(line)
    text = "".join(lines)
    text = re.sub(r"^(\s*COMPONENTS\s+)\d+", rf"\g<1>{kept_components}", text, count=1, flags=re.M)
    text = re.sub(r"^(\s*NETS\s+)\d+", rf"\g<1>{kept_nets}", text, count=1, flags=re.M)
    with open(args.write_def, "w") as handle:
        handle.write(text)
    print(f"{layout.design}: removed {len(groups)} spare groups within 1 um of x = {column:.3f} um "
          f"({', '.join(f'{group:03d}' for group in groups)}), {len(removed)} cells, into {args.write_def}")
    return 0


# the check

def check(args):
    started = time.time()
    layout, masters, site, halo = read_level(args)
    level = layout.design
    kinds = [kind for kind in args.kinds.split(",") if kind]
    faults = []

    spares, unparsed = find_spares(layout, masters)
    if unparsed:
        faults.append(f"{len(unparsed)} cells named spare_* do not follow spare_NNN_kind_n, such as {unparsed[0]}")
    if not spares:
        raise Failure(f"{args.def_file} has no spare cells")
    unplaced = [spare.name for spare in spares if not spare.component.placed]
    if unplaced:
        faults.append(f"{len(unplaced)} spares are not placed, such as {unplaced[0]}")
    spares = [spare for spare in spares if spare.component.placed]
    mark_used(layout, spares, masters)

    # masters
    not_lvt = [spare for spare in spares if not LVT.search(spare.component.master)]
    if not_lvt:
        faults.append(f"{len(not_lvt)} spares are not LVT, such as {not_lvt[0].name} ({not_lvt[0].component.master})")
    mismatched = [spare for spare in spares if not spare.component.master.startswith(spare.kind.upper() + "x")]
    if mismatched:
        faults.append(f"{len(mismatched)} spares have a master of another kind, such as "
                      f"{mismatched[0].name} ({mismatched[0].component.master})")
    tie_nets = [name for name in layout.nets if TIE_NET.match(name)]

    # macros, their halos and the placement blockages
    forbidden = []
    for component in layout.components.values():
        master = masters[component.master]
        if master.is_block and component.placed:
            x0, y0, x1, y1 = layout.box(component, master)
            forbidden.append((f"{component.name} or its halo", (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])))
    for box in layout.blockages:
        forbidden.append(("a placement blockage", tuple(layout.um(value) for value in box)))
    intruders = []
    for spare in spares:
        for what, box in forbidden:
            if overlaps(spare.box, box):
                intruders.append(f"{spare.name} over {what}")
                break
    if intruders:
        faults.append(f"{len(intruders)} spares stand over a macro, its halo or a blockage: {'; '.join(intruders[:3])}")

    # areas
    standard_area = sum(masters[c.master].width * masters[c.master].height
                        for c in layout.components.values() if masters[c.master].is_logic)
    spare_area = sum(masters[spare.component.master].width * masters[spare.component.master].height for spare in spares)
    areas = layout.row_areas(site[1])
    points = sum(len(grid_points(area, args.grid_pitch)) for area in areas)
    groups = {spare.group for spare in spares}

    # reach
    xs, ys = row_sites(layout, site[0], site[1])
    tiles = Tiles(xs, ys)
    by_kind = {}
    for spare in spares:
        by_kind.setdefault(spare.kind, []).append(spare)
    print(f"{level}: {len(spares)} spare cells in {len(groups)} groups, {len(tie_nets)} tie nets; "
          f"{len(areas)} row areas give {points} grid points at {args.grid_pitch:g} um; "
          f"{len(xs)} row sites")
    print(f"{'kind':<6} {'master':<20} {'cells':>5} {'used':>4} {'area um2':>9} {'reach um':>9}  farthest site (um)")
    for kind in list(KINDS) + sorted((set(by_kind) | set(kinds)) - set(KINDS)):
        cells = by_kind.get(kind, [])
        if not cells and kind not in kinds:
            continue
        names = sorted({spare.component.master for spare in cells})
        master = names[0] if len(names) == 1 else f"{len(names)} masters" if names else "-"
        used = sum(spare.used for spare in cells)
        area = sum(masters[spare.component.master].width * masters[spare.component.master].height for spare in cells)
        available = np.array([spare.centre for spare in cells if args.include_used or not spare.used])
        reach = math.inf
        where = "-"
        if len(available):
            reach, place = tiles.farthest(available)
            where = f"({place[0]:.2f}, {place[1]:.2f})"
        judged = kind in kinds
        mark = "" if not judged or reach <= args.reach else "  <-"
        print(f"{kind:<6} {master:<20} {len(cells):>5} {used:>4} {area:>9.3f} {reach:>9.2f}  {where}{mark}"
              f"{'' if judged else '  (not required)'}")
        if judged and not cells:
            faults.append(f"no spare of kind {kind}")
        elif judged and not len(available):
            faults.append(f"every spare of kind {kind} is used")
        elif judged and reach > args.reach:
            faults.append(f"{kind} is {reach:.2f} um from the site at {where}, more than {args.reach:g} um")
    used_total = sum(spare.used for spare in spares)
    share = spare_area / standard_area if standard_area else math.inf
    print(f"{'total':<6} {'':<20} {len(spares):>5} {used_total:>4} {spare_area:>9.3f}")
    print(f"spare area {spare_area:.1f} um2, {100 * share:.2f}% of {standard_area:.1f} um2 of placed standard cells "
          f"(taps, fill, decap and macros left out)")
    for spare in [spare for spare in spares if spare.used][:10]:
        print(f"  used: {spare.name}: {', '.join(spare.reasons[:3])}")

    figures = (f"{len(spares)} spares in {len(groups)} groups, {used_total} used"
               f"{' but counted as available' if args.include_used else ''}, {spare_area:.1f} um2 "
               f"({100 * share:.2f}% of standard cells), reach limit {args.reach:g} um over {len(kinds)} kinds, "
               f"{time.time() - started:.1f} s")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL spares {level}: {len(faults)} faults, {figures}")
        return 1
    print(f"PASS spares {level}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of a level")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="largest distance from a row site to a spare (um)")
    parser.add_argument("--kinds", default=",".join(KINDS), help="kinds that must be present and within reach")
    parser.add_argument("--include-used", action="store_true", help="count used spares as available")
    parser.add_argument("--grid-pitch", type=float, default=GRID_PITCH_UM, help="pitch of the spare grid (um)")
    parser.add_argument("--partition-dir", help="build folder of the partition, for the top's LEF")
    parser.add_argument("--lef", action="append", default=[], help="another LEF to read")
    parser.add_argument("--drop-column", metavar="X", help="write a DEF without the groups within 1 um of x = X um "
                        "(or of the centre column of the largest row area: centre), for the negative test")
    parser.add_argument("--write-def", help="DEF that --drop-column writes")
    args = parser.parse_args()
    try:
        if args.drop_column:
            if not args.write_def:
                raise Failure("--drop-column needs --write-def")
            return drop_column(args)
        return check(args)
    except Failure as error:
        print(f"FAIL spares: {error}")
        return 1
    except Exception as error:
        print(f"FAIL spares: the check broke off ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
