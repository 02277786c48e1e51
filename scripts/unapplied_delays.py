#!/usr/bin/env python3
"""Interconnect delays of a level's SDF that the simulator leaves unapplied, by net."""
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")

# Where an entry ends decides whether the simulator applies it. A delay whose
# load is a port of the annotated scope has no wire inside the scope to act
# on, so the simulator leaves it out unless told to act on the port's wire.
KINDS = {
    "internal": ("a cell pin to a cell pin", False),
    "from a port": ("a port of the level to a cell pin", False),
    "to a port": ("a cell pin to a port of the level", True),
    "port to port": ("a port of the level to another", True),
}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_interconnects(path):
    """(source, load, largest delay in ps) of every INTERCONNECT entry."""
    entries = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if "INTERCONNECT" not in line:
                    continue
                match = INTERCONNECT.match(line)
                if not match:
                    raise Failure(f"{path} line {number} is not read: {line.strip()[:100]}")
                values = [float(value) for triple in TRIPLE.findall(match.group(3)) for value in triple if value]
                if not values:
                    raise Failure(f"{path} line {number} has no delay")
                entries.append((unescape(match.group(1)), unescape(match.group(2)), max(values)))
    except OSError as error:
        raise Failure(str(error))
    if not entries:
        raise Failure(f"{path} holds no INTERCONNECT entry")
    return entries


def kind_of(source, load):
    if "/" in source and "/" in load:
        return "internal"
    if "/" in load:
        return "from a port"
    if "/" in source:
        return "to a port"
    return "port to port"


def drivers(netlist, names):
    """Master and output net of each named instance of the netlist."""
    found = {}
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(str(error))
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        name = unescape(match.group(2))
        if name in names:
            pins = dict((pin, unescape(net.strip())) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
            found[name] = (match.group(1), pins)
    return found


def port_roles(level):
    """Clock and asynchronous reset ports of the level, from its constraints."""
    path = os.path.join(ROOT, "constraints", f"{level}.func.sdc")
    with open(path) as handle:
        text = handle.read()
    clocks = set(re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text))
    resets = set(re.findall(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+(\w+)\]", text, flags=re.M))
    if not clocks:
        raise Failure(f"{path} creates no clock on a port")
    return clocks, resets


def role_of(port, clocks, resets):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in clocks:
        return "clock"
    if base in resets:
        return "reset"
    if base.startswith("scan_"):
        return "scan"
    return "interface"


def explain(sdf, netlist, level, out):
    """Writes the list of unapplied entries, and returns their count and the total."""
    entries = read_interconnects(sdf)
    kinds = collections.Counter(kind_of(source, load) for source, load, _ in entries)
    unapplied = [entry for entry in entries if KINDS[kind_of(entry[0], entry[1])][1]]
    clocks, resets = port_roles(level)
    found = drivers(netlist, {source.rsplit("/", 1)[0] for source, _, _ in unapplied if "/" in source})

    rows = []
    roles = collections.Counter()
    buses = collections.defaultdict(list)
    for source, load, delay in unapplied:
        instance, _, pin = source.rpartition("/")
        master, pins = found.get(instance, ("?", {}))
        net = pins.get(pin, "?")
        if net != load:
            raise Failure(f"{source} drives net {net} in {netlist}, not the port {load} that the SDF names")
        role = role_of(load, clocks, resets)
        roles[role] += 1
        buses[re.sub(r"\[\d+\]$", "", load)].append(delay)
        rows.append(f"{net:<24} {source:<28} {master:<24} {delay:6.2f}  {role}")

    largest = max((delay for _, _, delay in unapplied), default=0.0)
    lines = [f"# INTERCONNECT entries of {sdf} that the simulator leaves unapplied, written by scripts/unapplied_delays.py",
             f"total {len(entries)}"]
    for kind, (words, left) in KINDS.items():
        lines.append(f"kind {kind:<12} {kinds.get(kind, 0):7d}  {words}, {'unapplied' if left else 'applied'}")
    lines.append(f"unapplied {len(unapplied)}, largest {largest:.2f} ps")
    for role in ("clock", "reset", "interface", "scan"):
        lines.append(f"role {role:<10} {roles.get(role, 0):7d}")
    for bus, delays in sorted(buses.items()):
        lines.append(f"net {bus:<20} {len(delays):5d} bits, up to {max(delays):.2f} ps")
    lines.append("")
    lines.append(f"{'net':<24} {'driver pin':<28} {'driver cell':<24} {'ps':>6}  role")
    lines += rows
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    summary = (f"{len(unapplied)} of {len(entries)} interconnect delays end at a port of {level} and are unapplied, "
               f"up to {largest:.2f} ps; {roles.get('clock', 0)} on clocks, {roles.get('reset', 0)} on resets, "
               f"{roles.get('interface', 0)} on interface ports, {roles.get('scan', 0)} on scan ports")
    return len(unapplied), len(entries), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="final netlist of the level that the SDF times")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    count, total, summary = explain(args.sdf, args.netlist, args.level, args.out)
    print(f"PASS unapplied {args.level}: {summary}, listed in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL unapplied: {failure}")
        sys.exit(1)
