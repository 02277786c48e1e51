#!/usr/bin/env python3
"""Splice the changed nets' wiring from the scratch route into the patched DEF."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(lines):
    """Net name to (first, last) line index of its entry in the NETS section."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                raise SystemExit(f"error: the entry of net {name} does not end")
            return entries
        if start is None:
            match = NET_START.match(line)
            if not match:
                raise SystemExit(f"error: line {index + 1} is no net entry: {line.strip()[:60]}")
            name = match.group(1)
            start = index
        if line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    raise SystemExit("error: no complete NETS section")


def via_names(lines):
    names = set()
    inside = False
    for line in lines:
        if re.match(r"^VIAS\s+\d+", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            match = NET_START.match(line)
            if match:
                names.add(match.group(1))
    return names


def pins_of(lines, first, last):
    text = " ".join(lines[first:last + 1])
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF of the patch, the changed nets without wires")
    parser.add_argument("routed", help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.patched) as stream:
        patched = stream.read().split("\n")
    with open(args.routed) as stream:
        routed = stream.read().split("\n")
    with open(args.nets) as stream:
        changed = [line.strip() for line in stream if line.strip()]

    # Escapes in the names are the DEF writer's, so names are compared as written.
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)

    missing_vias = via_names(routed) - via_names(patched)
    if missing_vias:
        raise SystemExit(f"error: the route made vias that the patched DEF lacks: {sorted(missing_vias)[:5]}")

    replacements = {}
    wired = 0
    for name in changed:
        key = name
        if key not in patched_nets:
            key = re.sub(r"([\[\]])", r"\\\1", name)
        if key not in patched_nets:
            # a net that the patch took out has nothing to splice
            continue
        if key not in routed_nets:
            raise SystemExit(f"error: net {name} is not in the NETS section of the route")
        first, last = patched_nets[key]
        routed_first, routed_last = routed_nets[key]
        if pins_of(patched, first, last) != pins_of(routed, routed_first, routed_last):
            raise SystemExit(f"error: net {name} joins other pins in the route than in the patch")
        block = routed[routed_first:routed_last + 1]
        if any("+ ROUTED" in line for line in block):
            wired += 1
        replacements[first] = (last, block)

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, block = replacements[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"metal_splice: {len(replacements)} nets spliced, {wired} of them with wires, into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
