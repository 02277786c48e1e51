#!/usr/bin/env python3
"""Nets and layers whose wiring differs between a base DEF and a metal-only change of it."""
import argparse
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    """Wiring of every regular net, the placement of every component, and the layers of the defined vias."""
    nets = {}
    components = {}
    via_layers = {}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head in ("VIAS", "COMPONENTS", "NETS") and stripped.endswith(";") and section is None:
                section = head
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section is None:
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            name = text.split()[1]
            if section == "NETS":
                nets[name] = text
            elif section == "COMPONENTS":
                components[name] = text
            else:
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                found = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", text))
                via_layers[name] = found
    if section is not None:
        raise SystemExit(f"error: {path}: section {section} does not end")
    return nets, components, via_layers


def wiring(text):
    if "+ ROUTED" not in text:
        return ""
    return text[text.index("+ ROUTED"):]


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers_of(text, via_layers):
    found = set()
    for word in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
        found.add(word)
    for via in re.findall(r"\)\s+(VIA\w+|via\w+)", text):
        match = VIA_NAME.match(via)
        if via in via_layers:
            found |= via_layers[via]
        elif match:
            low, high = match.groups()
            found |= {f"M{low}", f"V{low}", f"M{high}"}
        else:
            raise SystemExit(f"error: via {via} is neither defined nor named by its layers")
    for layer in re.findall(r"RECT\s+(\S+)\s+\(", text):
        found.add(layer)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--nets", help="the nets that the patch changed, one a line; other differences fail")
    parser.add_argument("--out", help="file for the list of rerouted nets and the changed layers")
    args = parser.parse_args()

    base_nets, base_components, base_vias = sections(args.base)
    new_nets, new_components, new_vias = sections(args.changed)

    moved = sorted(name for name in base_components if base_components[name] != new_components.get(name))
    added = sorted(set(new_components) - set(base_components))
    rerouted = []
    repinned = []
    layers = set()
    for name in sorted(set(base_nets) | set(new_nets)):
        old = base_nets.get(name, "")
        new = new_nets.get(name, "")
        if wiring(old) != wiring(new) or not old or not new:
            rerouted.append(name)
            layers |= layers_of(wiring(old), base_vias) | layers_of(wiring(new), new_vias)
        if pins(old) != pins(new):
            repinned.append(name)

    expected = None
    if args.nets:
        with open(args.nets) as stream:
            expected = {line.strip() for line in stream if line.strip()}
        expected = {re.sub(r"([\[\]])", r"\\\1", name) for name in expected} | expected

    order = {name: int(re.sub(r"\D", "", name) or 0) for name in layers}
    layer_list = sorted(layers, key=lambda layer: (order[layer], layer))
    print(f"metal_compare: {len(rerouted)} nets rerouted, {len(repinned)} with other pins")
    print(f"metal_compare: layers changed: {' '.join(layer_list) if layer_list else 'none'}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(f"# layers {' '.join(layer_list)}\n")
            stream.write("\n".join(rerouted) + "\n")

    failures = []
    if moved or added:
        failures.append(f"{len(moved)} components moved, resized or removed and {len(added)} added "
                        f"({', '.join((moved + added)[:4])})")
    if expected is not None:
        stray = [name for name in rerouted if name not in expected]
        if stray:
            failures.append(f"{len(stray)} nets rerouted that the patch did not change ({', '.join(stray[:4])})")
    for failure in failures:
        print(f"FAIL metal_compare: {failure}")
    if failures:
        return 1
    print(f"PASS metal_compare: only the changed nets are rerouted, every component stands as in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
