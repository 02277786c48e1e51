#!/usr/bin/env python3
"""Patch modules of a metal-only ECO: the cones as Verilog, and the gates of their synthesis."""
import argparse
import glob
import gzip
import os
import re
import sys

SPARE_KINDS = {
    "INVx1": "inv", "BUFx2": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI21x1": "aoi21",
    "OAI21x1": "oai21", "XOR2x1": "xor2", "AND3x1": "and3", "OR3x1": "or3",
}
KIT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_cones(path):
    targets = []
    cells = {}
    pins = {}
    leaves = {}
    barred = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "bar":
                barred.append(fields[1])
            elif kind == "target":
                targets.append({"kind": fields[1], "name": fields[2], "data": fields[6]})
            elif kind == "cell":
                cells.setdefault(fields[1], {})[fields[2]] = fields[3]
            elif kind == "pin":
                pins.setdefault(fields[1], []).append(fields[2:])
            elif kind == "leaf":
                leaves.setdefault(fields[1], {})[fields[2]] = fields[3]
            else:
                raise SystemExit(f"error: cone line not understood: {line.strip()}")
    return targets, cells, pins, leaves, barred


# Liberty functions of the cone's cells, from the slow corner's files

def liberty_functions(masters, liberty_dir):
    wanted = {}
    for master in masters:
        match = KIT_SUFFIX.match(master)
        if not match:
            raise SystemExit(f"error: {master} is no cell of the kit")
        wanted.setdefault(VT_NAMES[match.group(2)], set()).add(master)
    functions = {}
    for vt, names in wanted.items():
        for path in sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = cell.group(1)
                if name not in names:
                    continue
                end = text.find("\n  cell (", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                outputs = {}
                for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                    if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                        outputs[pin.group(1)] = function.group(1)
                functions[name] = outputs
    missing = sorted(set().union(*wanted.values()) - set(functions)) if wanted else []
    if missing:
        raise SystemExit(f"error: no Liberty function for {', '.join(missing)}")
    return functions


def verilog_expression(function, connections):
    def pin(match):
        name = match.group(0)
        if name not in connections:
            raise SystemExit(f"error: function names pin {name}, which is not connected")
        return connections[name]
    text = re.sub(r"[A-Za-z_]\w*", pin, function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def write_module(path, module, targets, cells, pins, leaves, functions):
    inputs = {}
    for target in targets:
        for net, source in leaves[target["name"]].items():
            if not source.startswith("const"):
                inputs.setdefault(net, f"in_{len(inputs)}")
    wires = {}
    lines = []
    done = set()
    for target in targets:
        connections = {}
        for cell, pin, direction, net in pins.get(target["name"], []):
            connections.setdefault(cell, {})[pin] = (direction, net)
        for cell, master in cells.get(target["name"], {}).items():
            if cell in done:
                continue
            done.add(cell)
            names = {}
            for pin, (direction, net) in connections[cell].items():
                if direction == "in":
                    source = leaves[target["name"]].get(net)
                    if source in ("const0", "const1"):
                        names[pin] = "1'b" + source[-1]
                    elif net in inputs:
                        names[pin] = inputs[net]
                    else:
                        names[pin] = wires.setdefault(net, f"w_{len(wires)}")
            for pin, (direction, net) in connections[cell].items():
                if direction == "out":
                    if pin not in functions[master]:
                        raise SystemExit(f"error: {master} has no function on {pin}")
                    lines.append(f"  assign {wires.setdefault(net, f'w_{len(wires)}')} = "
                                 f"{verilog_expression(functions[master][pin], names)};  // {cell}")
    outputs = []
    for index, target in enumerate(targets):
        port = f"d_{index}"
        data = target["data"]
        source = leaves[target["name"]].get(data)
        if source in ("const0", "const1"):
            value = "1'b" + source[-1]
        elif data in inputs:
            value = inputs[data]
        else:
            value = wires.setdefault(data, f"w_{len(wires)}")
        outputs.append((port, target["name"]))
        lines.append(f"  assign {port} = {value};  // {target['name']}")

    with open(path, "w") as stream:
        stream.write(f"// Written by eco/metal_module.py from the cones of the base layout\n")
        ports = list(inputs.values()) + [port for port, _ in outputs]
        stream.write(f"module {module} ({', '.join(ports)});\n")
        for net, port in inputs.items():
            stream.write(f"  input {port};  // {net}\n")
        for port, register in outputs:
            stream.write(f"  output {port};  // next state of {register}\n")
        for net, wire in wires.items():
            stream.write(f"  wire {wire};\n")
        stream.write("\n".join(lines) + "\nendmodule\n")
    with open(path.replace(".v", ".ports"), "w") as stream:
        for net, port in inputs.items():
            stream.write(f"in\t{port}\t{net}\n")
        for port, register in outputs:
            stream.write(f"out\t{port}\t{register}\n")


def command_module(args):
    targets, cells, pins, leaves, barred = read_cones(args.cones)
    masters_of_kind = {kind: master for master, kind in SPARE_KINDS.items()}
    unknown = [kind for kind in barred if kind not in masters_of_kind]
    if unknown:
        raise SystemExit(f"error: the patch bars {', '.join(unknown)}, which are no gate kinds of a spare group")
    masters = {master for table in cells.values() for master in table.values()}
    functions = liberty_functions(masters, args.liberty_dir)
    os.makedirs(args.out, exist_ok=True)
    rebuilt = [target for target in targets if target["kind"] == "rebuild"]
    written = []
    if rebuilt:
        path = os.path.join(args.out, "metal_rebuild.v")
        write_module(path, "metal_rebuild", rebuilt, cells, pins, leaves, functions)
        written.append(path)
    for index, target in enumerate(target for target in targets if target["kind"] == "clone"):
        path = os.path.join(args.out, f"metal_clone_{index}.v")
        write_module(path, f"metal_clone_{index}", [target], cells, pins, leaves, functions)
        written.append(path)
    with open(os.path.join(args.out, "barred.txt"), "w") as stream:
        stream.write("".join(f"{masters_of_kind[kind]}_ASAP7_75t_L\n" for kind in barred))
    with open(os.path.join(args.out, "modules.txt"), "w") as stream:
        stream.write("\n".join(os.path.basename(path)[:-2] for path in written) + "\n")
    print(f"metal_module: {len(written)} modules from {sum(len(table) for table in cells.values())} cone cells")
    return 0


# gates of the synthesized modules

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    gates = []
    assigns = []
    for statement in statements(open(path).read()):
        words = statement.split(None, 1)
        if words[0] in ("module", "endmodule", "input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((plain(left), plain(right)))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)\s*$", statement)
        if not match:
            raise SystemExit(f"error: {path}: statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        gates.append((plain(name), master, connections))
    return gates, assigns


def command_gates(args):
    out = open(args.out, "w")
    out.write("# Written by eco/metal_module.py from the synthesized patch modules\n")
    counts = {}
    for module in open(args.modules).read().split():
        ports = {}
        with open(os.path.join(args.folder, module + ".ports")) as stream:
            for line in stream:
                direction, port, name = line.rstrip("\n").split("\t")
                ports[port] = (direction, name)
        gates, assigns = read_netlist(os.path.join(args.folder, module + ".synth.v"))
        alias = dict(assigns)

        def signal(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            if re.fullmatch(r"1'b[01]", net):
                return "const:" + net[-1]
            if net in ports and ports[net][0] == "in":
                return "in:" + ports[net][1]
            return f"net:{module}/{net}"

        for name, master, connections in gates:
            base = KIT_SUFFIX.match(master)
            if not base or base.group(2) != "L" or base.group(1) not in SPARE_KINDS:
                raise SystemExit(f"error: {module}: {master} is not a spare kind")
            kind = SPARE_KINDS[base.group(1)]
            counts[kind] = counts.get(kind, 0) + 1
            out.write("\t".join(["gate", f"{module}/{name}", kind]
                                + [f"{pin}={signal(net)}" for pin, net in sorted(connections.items())]) + "\n")
        for port, (direction, register) in ports.items():
            if direction == "out":
                out.write(f"output\t{module}\t{register}\t{signal(port)}\n")
    out.close()
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"metal_module: {sum(counts.values())} patch gates: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    module = commands.add_parser("module", help="write the cones as Verilog modules")
    module.add_argument("cones")
    module.add_argument("--liberty-dir", required=True)
    module.add_argument("--out", required=True, help="folder of the modules")
    gates = commands.add_parser("gates", help="list the gates of the synthesized modules")
    gates.add_argument("modules", help="list of the modules")
    gates.add_argument("--folder", required=True, help="folder of the modules and their netlists")
    gates.add_argument("--out", required=True)
    args = parser.parse_args()
    return command_module(args) if args.command == "module" else command_gates(args)


if __name__ == "__main__":
    sys.exit(main())
