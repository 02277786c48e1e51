#!/usr/bin/env python3
"""Check the net splits of a metal-only change against its base DEF."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_\d+_(buf|inv)_\d+$")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Placement and master of every component, the pins of every net, and the DEF units."""
    components = {}
    nets = {}
    units = 1000
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            units_match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
            if units_match:
                units = int(units_match.group(1))
            head = stripped.split(" ", 1)[0]
            if section is None and head in ("COMPONENTS", "NETS") and stripped.endswith(";"):
                section = head
                continue
            if section and stripped == f"END {section}":
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                raise Failure(f"{path}: {section} entry not understood: {text[:80]}")
            name = plain(words[1])
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not place:
                    continue
                components[name] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            else:
                head = text.split("+", 1)[0]
                nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if section is not None:
        raise Failure(f"{path}: section {section} does not end")
    if not components or not nets:
        raise Failure(f"{path}: no components or no nets")
    return components, nets, units


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        self.path = path
        self.components, self.nets, self.units = read_def(path)
        self.sizes = sizes
        self.net_of = {}
        self.driver = {}
        for name, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
                if inst != "PIN" and pin in OUTPUT_PINS:
                    self.driver[name] = (inst, pin)

    def master(self, inst):
        if inst not in self.components:
            raise Failure(f"{self.path}: no component {inst}")
        return self.components[inst][0]

    def centre(self, inst):
        master, x, y, orient = self.components[inst]
        if master not in self.sizes:
            raise Failure(f"no LEF gives the size of {master}")
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def net(self, pin):
        if pin not in self.net_of:
            raise Failure(f"{self.path}: {pin[0]}/{pin[1]} is on no net")
        return self.net_of[pin]

    def trace(self, load, driver, spares_only=False):
        """Cells from the load's net back to the driver pin's net, and the inversions on the way."""
        target = self.net(driver)
        net = self.net(load)
        cells = []
        while net != target:
            if net not in self.driver:
                raise Failure(f"{self.path}: {load[0]}/{load[1]} is not reached from {driver[0]}/{driver[1]}: "
                              f"net {net} has no driver")
            inst, _ = self.driver[net]
            master = self.master(inst)
            if not REPEATER.match(master):
                raise Failure(f"{self.path}: {load[0]}/{load[1]} is reached from {driver[0]}/{driver[1]} through "
                              f"{inst} ({master}), not through buffers and inverters only")
            if spares_only and not SPARE.match(inst):
                raise Failure(f"{self.path}: {load[0]}/{load[1]} reaches {driver[0]}/{driver[1]} through {inst}, "
                              "which is no spare of the branch")
            cells.append(inst)
            if len(cells) > 64:
                raise Failure(f"{self.path}: {load[0]}/{load[1]} is more than 64 cells from its driver")
            net = self.net((inst, "A"))
        return cells, sum(1 for inst in cells if INVERTER.match(self.master(inst))) % 2


def read_patch(path):
    splits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "split":
                continue
            if len(words) < 3:
                raise Failure(f"{path} line {number}: a split names its driver pin and at least one load")
            pins = []
            for word in words[1:]:
                if "/" not in word:
                    raise Failure(f"{path} line {number}: {word} is no pin")
                inst, pin = word.rsplit("/", 1)
                pins.append((inst, pin))
            splits.append((pins[0], pins[1:]))
    if not splits:
        raise Failure(f"{path} holds no split")
    return splits


def read_spacing(path):
    with open(path) as stream:
        found = re.search(r"^set ::metal\(repeater_spacing\)\s+([\d.]+)", stream.read(), re.M)
    if not found:
        raise Failure(f"{path} sets no repeater spacing")
    return float(found.group(1))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check(args):
    sizes = read_sizes(args.lef)
    base = Layout(args.base, sizes)
    changed = Layout(args.changed, sizes)
    spacing = read_spacing(args.settings)
    splits = read_patch(args.patch)

    lines = []
    branch_cells = set()
    for driver, loads in splits:
        name = f"{driver[0]}/{driver[1]}"
        for load in loads:
            load_name = f"{load[0]}/{load[1]}"
            _, old = base.trace(load, driver)
            cells, new = changed.trace(load, driver, spares_only=True)
            if not cells:
                raise Failure(f"{load_name} is still on the net of {name}, not on a branch")
            if new != old:
                raise Failure(f"{load_name} has {'inverted' if new else 'same'} polarity on its branch, "
                              f"where it had {'inverted' if old else 'same'} polarity before")
            old_net = base.net(load)
            if old_net in changed.nets and changed.driver.get(old_net) != base.driver.get(old_net):
                raise Failure(f"{old_net}, the old net of {load_name}, lost its driver")
            branch_cells.update(cells)
            lines.append(f"{load_name}: {len(cells)} spares from {name}, {'inverted' if new else 'same'} polarity "
                         f"as before")

    # reach of every branch net
    longest = 0.0
    for inst in sorted(branch_cells):
        source = changed.centre(inst)
        feeder = changed.driver.get(changed.net((inst, "A")))
        if feeder is None:
            raise Failure(f"the input of {inst} has no driver")
        if SPARE.match(feeder[0]) is None:
            span = distance(changed.centre(feeder[0]), source)
            longest = max(longest, span)
            if span > spacing:
                raise Failure(f"{inst} stands {span:.1f} um from the driver {feeder[0]}, beyond {spacing:.1f} um")
        for load in changed.nets[changed.net((inst, "Y"))]:
            if load[0] in (inst, "PIN"):
                continue
            span = distance(source, changed.centre(load[0]))
            longest = max(longest, span)
            if span > spacing:
                raise Failure(f"{inst} drives {load[0]}/{load[1]} {span:.1f} um away, beyond {spacing:.1f} um")
    for line in lines:
        print(f"metal_split: {line}")
    print(f"PASS metal_split: {sum(len(loads) for _, loads in splits)} loads on {len(branch_cells)} branch spares, "
          f"longest part {longest:.1f} um of {spacing:.1f} um")
    return 0


def flip(args):
    """Write a copy of the changed DEF with a load moved to the input net of the spare that drives it."""
    sizes = read_sizes(args.lef)
    changed = Layout(args.changed, sizes)
    inst, pin = args.flip.rsplit("/", 1)
    net = changed.net((inst, pin))
    spare = changed.driver.get(net, ("", ""))[0]
    if not SPARE.match(spare):
        raise Failure(f"{args.flip} is not driven by a branch spare")
    target = changed.net((spare, "A"))
    text = open(args.changed).read()
    written = re.sub(r"([\[\]])", r"\\\1", inst)
    pattern = re.compile(r"\(\s*" + re.escape(written) + r"\s+" + re.escape(pin) + r"\s*\)\s*")
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if start is None or end < 0:
        raise Failure(f"{args.changed} has no NETS section")
    entries = list(re.compile(r"^\s*- (\S+)(.*?);\s*$", re.M | re.S).finditer(text, start.end(), end))

    def entry_of(name):
        for entry in entries:
            if plain(entry.group(1)) == name and "( " in entry.group(2):
                return entry
        raise Failure(f"no entry of net {name}")

    source = entry_of(net)
    removed, count = pattern.subn("", source.group(0), count=1)
    if count != 1:
        raise Failure(f"{args.flip} is not in the entry of net {net}")
    destination = entry_of(target)
    added = re.sub(r"^(\s*- \S+)", lambda match: match.group(1) + f" ( {written} {pin} )",
                   destination.group(0), count=1)
    pieces = sorted([(source.start(), source.end(), removed), (destination.start(), destination.end(), added)])
    out = text[:pieces[0][0]] + pieces[0][2] + text[pieces[0][1]:pieces[1][0]] + pieces[1][2] + text[pieces[1][1]:]
    with open(args.write_def, "w") as stream:
        stream.write(out)
    print(f"metal_split: {args.flip} moved from {net} to {target}, the input of {spare}, in {args.write_def}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("changed", help="DEF of the metal-only change")
    parser.add_argument("--patch", help="patch file whose split lines are checked")
    parser.add_argument("--settings", help="settings of the metal-only ECO, for the repeater spacing")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes")
    parser.add_argument("--flip", metavar="PIN", help="write a DEF with PIN moved to the input net of its branch "
                        "spare, for the negative test")
    parser.add_argument("--write-def", help="DEF that --flip writes")
    args = parser.parse_args()
    try:
        if args.flip:
            if not args.write_def:
                raise Failure("--flip needs --write-def")
            return flip(args)
        if not args.patch or not args.settings or not args.lef:
            raise Failure("the check needs --patch, --settings and --lef")
        return check(args)
    except Failure as error:
        print(f"FAIL metal_split: {error}")
        return 1
    except Exception as error:
        print(f"FAIL metal_split: the check broke off ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
