#!/usr/bin/env python3
"""Register-by-register compare of two netlists of the top, and the ECO's plan.

Each register and clock gate is a compare point. The points whose next state
differs come from the equivalence check of the two netlists. Each one's cone
of the patched netlist, followed back through the logic to registers, clock
gates, partitions and ports, is copied into the routed database, together
with every new register and its cone. The frozen cells that then feed no
point, port or partition are left dead.

Each point's inputs also get a structural signature, and a point that the
check gives as equal is counted where synthesis built it differently.
"""
import argparse
import hashlib
import re
import sys
from collections import defaultdict

SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
# Cells that synthesis names itself. Any other cell is instantiated by the
# RTL (the reset bypass, say), keeps its name through layout, and ends a cone
# like a register.
SYNTHESIS_NAME = re.compile(r"(^|\.)_\d+_$")
POINT_KINDS = ("register", "gate")


def point_key(name):
    """Register name without the suffix that synthesis adds for its kind."""
    return SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "netlist":
                    continue
                if fields[0] == "port" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name, None)
                    else:
                        self.loads[net].append(("port", name, None))
                elif fields[0] == "inst" and len(fields) == 4:
                    self.insts[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "pin" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst][pin] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        if net in self.driver:
                            sys.exit(f"eco_plan: {path}:{number}: net {net} has two drivers")
                        self.driver[net] = ("inst", inst, pin)
                    else:
                        self.loads[net].append(("inst", inst, pin))
                else:
                    sys.exit(f"eco_plan: {path}:{number}: line not understood: {line.strip()}")
        self.points = {}
        for name, (master, kind) in self.insts.items():
            if kind in POINT_KINDS:
                key = point_key(name)
                if key in self.points:
                    sys.exit(f"eco_plan: {path}: two points named {key}")
                self.points[key] = name
        self.memo = {}
        self.named = set()

    def kind(self, inst):
        return self.insts[inst][1]

    def inputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items() if direction != "OUTPUT")

    def leaf(self, net):
        """The name of a cone's start, or None where logic drives the net."""
        if net == "-":
            return "open"
        source = self.driver.get(net)
        if source is None:
            return f"undriven:{net}"
        what, name, pin = source
        if what == "port":
            return f"port:{name}"
        kind = self.kind(name)
        if kind in POINT_KINDS:
            return f"point:{point_key(name)}.{pin}"
        if kind == "block":
            return f"block:{name}.{pin}"
        if name in self.named:
            return f"cell:{name}.{pin}"
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            self.memo[net] = leaf
            return leaf
        # iterative walk, so that deep cones do not hit the recursion limit
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            _, inst, pin = self.driver[current]
            waiting = [n for _, n in self.inputs(inst) if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = self.insts[inst][0] + "." + pin + "(" + ",".join(
                f"{p}={self.memo[n]}" for p, n in self.inputs(inst)) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def point_signature(self, key):
        inst = self.points[key]
        return {pin: self.signature(net) for pin, net in self.inputs(inst)}

    def cone(self, inst):
        """Logic cells behind the inputs of one point."""
        cells = set()
        stack = [net for _, net in self.inputs(inst)]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            _, driver, _ = self.driver[net]
            if driver in cells:
                continue
            cells.add(driver)
            stack.extend(n for _, n in self.inputs(driver))
        return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("frozen", help="connectivity of the frozen synthesis")
    parser.add_argument("patched", help="connectivity of the patched synthesis")
    parser.add_argument("--differ", required=True, help="points whose next state differs, one a line")
    parser.add_argument("--plan", required=True, help="plan for the ECO stage")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    named = {name for name, (master, kind) in patched.insts.items()
             if kind == "logic" and not SYNTHESIS_NAME.search(name) and frozen.insts.get(name) == (master, kind)}
    frozen.named = patched.named = named

    with open(args.differ) as stream:
        differ = {point_key(line.strip()) for line in stream if line.strip()}
    changed = []
    rebuilt = 0
    for key in sorted(patched.points):
        if key not in frozen.points:
            continue
        old = frozen.point_signature(key)
        new = patched.point_signature(key)
        pins = sorted(pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin))
        if key in differ:
            changed.append((key, pins or ["D"]))
        elif pins:
            rebuilt += 1
    unknown = differ - {key for key, _ in changed}
    if unknown:
        sys.exit(f"eco_plan: points that differ but are not in both netlists: {', '.join(sorted(unknown))}")
    added = sorted(set(patched.points) - set(frozen.points))
    removed = sorted(set(frozen.points) - set(patched.points))

    # cones to copy and cones left dead
    copied = set()
    for key, _ in changed:
        copied |= patched.cone(patched.points[key])
    for key in added:
        copied |= patched.cone(patched.points[key])
    kept = set()
    for key in frozen.points:
        if key in removed or key in dict(changed):
            continue
        kept |= frozen.cone(frozen.points[key])
    for name, (master, kind) in frozen.insts.items():
        if kind == "block":
            kept |= frozen.cone(name)
    for direction, net in frozen.ports.values():
        if direction == "OUTPUT" and frozen.leaf(net) is None:
            kept |= frozen.cone(frozen.driver[net][1]) | {frozen.driver[net][1]}
    dead = set()
    for key, _ in changed:
        dead |= frozen.cone(frozen.points[key])
    for key in removed:
        dead |= frozen.cone(frozen.points[key])
    dead -= kept

    with open(args.plan, "w") as out:
        out.write(f"# generated by eco/plan.py from {args.frozen} and {args.patched}\n")
        for key, pins in changed:
            out.write(f"changed\t{frozen.points[key]}\t{patched.points[key]}\t{','.join(pins)}\n")
        for key in added:
            inst = patched.points[key]
            out.write(f"added\t{inst}\t{patched.insts[inst][0]}\n")
        for key in removed:
            out.write(f"removed\t{frozen.points[key]}\n")
        for inst in sorted(copied):
            out.write(f"cell\t{inst}\t{patched.insts[inst][0]}\n")
        for inst in sorted(copied) + [patched.points[key] for key in added] + [patched.points[k] for k, _ in changed]:
            for pin, (direction, net) in sorted(patched.pins[inst].items()):
                leaf = patched.leaf(net) if direction != "OUTPUT" else None
                out.write(f"pin\t{inst}\t{pin}\t{direction}\t{net}\t{leaf or '-'}\n")
        for inst in sorted(dead):
            out.write(f"dead\t{inst}\t{frozen.insts[inst][0]}\n")

    print(f"eco_plan: {len(frozen.points)} points in the frozen netlist, {len(patched.points)} in the patched one")
    print(f"eco_plan: {len(changed)} changed, {len(added)} added, {len(removed)} removed, "
          f"{rebuilt} equal but built differently by synthesis")
    for key, pins in changed:
        print(f"  changed {key} ({', '.join(pins)})")
    for key in added:
        print(f"  added {key}")
    for key in removed:
        print(f"  removed {key}")
    print(f"eco_plan: {len(copied)} logic cells to copy, {len(dead)} left dead in the frozen netlist")


if __name__ == "__main__":
    main()
