#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist through every chain."""
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the levels of release 1.5, unless the caller names others
PARTITION = "ce_antenna"
TOP = "kootenay_ce"
SRAM_MODEL = os.path.join(ROOT, "models", "fakeram_256x64.v")

# The chains run at the shift period of both clocks.
SHIFT_PERIOD_NS = 10.0
MARGIN = 16

# every other input of the bench
ZERO = "'0"

# Flops of the kit's models get this clock-to-output delay (ns). In a netlist
# without delays, a flop behind a deeper branch of the clock tree would
# otherwise take the new value of its neighbour in the same edge.
FLOP_DELAY_NS = 0.01

# cells that a chain may pass through, by name
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")

# Spare flops stand apart from every chain, and are named so by the flow.
SPARE = re.compile(r"^spare_")

KIT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


# structural Verilog

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))", re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the netlist near '{text[position:position + 40]}'")
        position = match.end()
        escaped, name, constant, number, other = match.groups()
        if escaped:
            # An escaped name keeps its backslash unless it is a plain one, so
            # that an escaped bus[3] stays apart from bit 3 of a bus.
            plain = re.fullmatch(r"[A-Za-z_][\w$]*", escaped[1:])
            yield ("name", escaped[1:] if plain else escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("punct", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        """Bit names of a port or net, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, text, header_only=False):
        self.stream = list(tokens(text))
        self.index = 0
        self.header_only = header_only

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise Failure("the netlist ends early")
        if value is not None and token[1] != value:
            raise Failure(f"expected '{value}' in the netlist, found '{token[1]}'")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return found

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, word = self.take()
                if word in ("input", "output", "inout"):
                    # ANSI header, as in the SRAM model
                    direction = word
                    span = None
                    while True:
                        if self.peek()[1] in ("reg", "wire", "logic"):
                            self.take()
                        if self.peek()[1] == "[":
                            span = self.range()
                        name = self.take()[1]
                        module.ports.append(name)
                        module.direction[name] = direction
                        if span:
                            module.ranges[name] = span
                        if self.peek()[1] == ",":
                            self.take(",")
                            if self.peek()[1] in ("input", "output", "inout"):
                                break
                            continue
                        break
                elif kind == "name":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while self.header_only:
            if self.take()[1] == "endmodule":
                return module
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if span:
                        module.ranges[name] = span
                    if self.peek()[1] == "=":
                        raise Failure(f"{module.name}: assignments in declarations are not read")
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                raise Failure(f"{module.name}: assign statements are not read")
            elif word in ("specify", "initial", "always", "function", "task"):
                raise Failure(f"{module.name} is not a structural netlist")
            elif kind == "name":
                self.instance(module, word)
            else:
                raise Failure(f"{module.name}: unexpected '{word}'")

    def expression(self):
        """A connection as a list of bit names, most significant first; None for a constant bit."""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            width = int(word.split("'")[0])
            return [None] * width
        if kind != "name":
            raise Failure(f"unexpected '{word}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return [("whole", word)]

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise Failure(f"{module.name}: parameters of {cell} are not read")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths, header_only=False):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(str(error))
        modules.update(Reader(text, header_only).modules())
    return modules


# kit cell models

def kit_model_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = os.path.join(home, "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(folder):
        raise Failure(f"no cell models in {folder}")
    return folder


def kit_models():
    """Module text of every RVT cell and the shared primitives, by name."""
    folder = kit_model_dir()
    cells = {}
    primitives = {}
    for file in sorted(os.listdir(folder)):
        if not file.endswith(".v") or "RVT" not in file and file != "empty.v":
            continue
        with open(os.path.join(folder, file)) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, flags=re.S | re.M):
            cells.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if not cells or not primitives:
        raise Failure(f"the cell models in {folder} hold no modules")
    return cells, primitives


def write_cell_models(masters, path, flop_delay=True):
    """Model of every kit cell named in masters, from the RVT models, renamed for each flavour.

    Without flop_delay the flops keep the models' own outputs, for runs that
    take every delay from SDF.
    """
    cells, primitives = kit_models()
    parts = ["`timescale 1ns/1ps"]
    parts += primitives.values()
    missing = []
    for master in sorted(masters):
        match = KIT_SUFFIX.match(master)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in cells:
            missing.append(master)
            continue
        text = cells[source].replace(source, master, 1)
        if flop_delay and re.search(r"\baltos_(dff|latch)", text) and not master.startswith("ICG"):
            text, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", text)
            if count != 1:
                raise Failure(f"cannot give the model of {master} its output delay")
        parts.append(text)
    if missing:
        raise Failure(f"no kit model for {len(missing)} cells, such as {', '.join(missing[:5])}")
    with open(path, "w") as handle:
        handle.write("\n\n".join(parts) + "\n")


def cell_directions(modules, masters):
    """Output pins of each cell, from the kit's models and the project's SRAM model."""
    cells, _ = kit_models()
    outputs = {}
    for master in masters:
        if master in modules:
            module = modules[master]
            outputs[master] = {port for port in module.ports if module.direction.get(port) == "output"}
            continue
        match = KIT_SUFFIX.match(master)
        text = cells.get(f"{match.group(1)}_ASAP7_75t_R") if match else None
        if text is None:
            raise Failure(f"no model gives the pins of {master}")
        outputs[master] = set()
        for names in re.findall(r"^\s*output\s+([^;]+);", text, flags=re.M):
            outputs[master] |= {name.strip() for name in names.split(",")}
    return outputs


# flat connectivity

class Design:
    """Bit-level connectivity of a top module, with hierarchical instances expanded."""

    def __init__(self, modules, top):
        if top not in modules:
            raise Failure(f"no module {top} in the netlists")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.masters = set()
        self.copies = []
        self.expand(self.top, "")
        self.loads = {}
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = net = self.find(net)
                self.loads.setdefault(net, []).append((inst, cell, pin))

    def find(self, name):
        root = name
        while root in self.parent:
            root = self.parent[root]
        while name != root:
            onward = self.parent[name]
            self.parent[name] = root
            name = onward
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def bits(module, connection, prefix):
        flat = []
        for bit in connection:
            if isinstance(bit, tuple):
                flat += [prefix + name for name in module.bits(bit[1])]
            else:
                flat.append(None if bit is None else prefix + bit)
        return flat

    def expand(self, module, prefix):
        for cell, name, pins in module.instances:
            path = prefix + name
            child = self.modules.get(cell)
            if child is not None and child.instances:
                self.copies.append(path)
                for pin, connection in pins.items():
                    outer = self.bits(module, connection, prefix)
                    inner = [f"{path}/{bit}" for bit in child.bits(pin)]
                    if outer and len(outer) != len(inner):
                        raise Failure(f"{path}: {pin} has {len(outer)} bits connected and {len(inner)} declared")
                    for first, second in zip(outer, inner):
                        if first is not None:
                            self.join(first, second)
                self.expand(child, path + "/")
                continue
            self.masters.add(cell)
            connected = {}
            for pin, connection in pins.items():
                flat = self.bits(module, connection, prefix)
                names = child.bits(pin) if child is not None else [pin]
                if len(flat) > len(names):
                    raise Failure(f"{path}: {pin} has {len(flat)} bits connected")
                for bit_pin, net in zip(names, flat):
                    if net is not None:
                        connected[bit_pin] = net
            self.cells[path] = (cell, connected)

    def net(self, name):
        return self.find(name)


def kind_of(cell):
    match = KIT_SUFFIX.match(cell)
    base = match.group(1) if match else cell
    if SCAN_FLOP.match(base):
        return "flop"
    if INVERTER.match(base):
        return "inverter"
    if BUFFER.match(base):
        return "buffer"
    return "other"


def reached(design, outputs, ends, net, seen=None):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    visited = set()
    while stack:
        current, inverted = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if seen is not None:
            seen.add(current)
        if current in ends:
            found.append(("port", ends[current], inverted))
        for inst, cell, pin in design.loads.get(current, []):
            if pin in outputs[cell]:
                continue
            kind = kind_of(cell)
            if kind == "flop" and pin == "SI":
                found.append(("flop", inst, inverted))
            elif kind in ("buffer", "inverter") and pin == "A":
                for out_pin, onward in design.cells[inst][1].items():
                    if out_pin in outputs[cell]:
                        stack.append((onward, inverted + (kind == "inverter")))
    return found


TIE_NET = re.compile(r"(^|/)spare_\d+_(lo|hi)$")


def is_spare(design, inst):
    """A free spare flop: named as a spare, with its D on its group's tie net.
    One that a metal-only change took is a register like any other."""
    if SPARE.match(inst.rsplit("/", 1)[-1]) is None:
        return False
    return TIE_NET.search(design.cells[inst][1].get("D") or "") is not None


def trace_chains(design, outputs, seen=None):
    """Each chain from scan_in[i]: its flops, the scan_out bit it ends on and its inversions."""
    ends = {design.net(bit): bit for bit in design.top.bits("scan_out")}
    chains = []
    for start in design.top.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]$", start).group(1)) if "[" in start else 0
        net = design.net(start)
        flops = []
        inversions = 0
        while True:
            targets = reached(design, outputs, ends, net, seen)
            if len(targets) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(target[1] for target in targets[:3]) or "nothing"
                chains.append({"index": index, "flops": flops, "end": None, "inversions": inversions,
                               "fault": f"after {where} the chain reaches {names}"})
                break
            kind, name, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                chains.append({"index": index, "flops": flops, "end": name, "inversions": inversions, "fault": None})
                break
            if name in flops:
                chains.append({"index": index, "flops": flops, "end": None, "inversions": inversions,
                               "fault": f"the chain loops back to {name}"})
                break
            flops.append(name)
            inversions += 1
            qn = design.cells[name][1].get("QN")
            if qn is None:
                chains.append({"index": index, "flops": flops, "end": None, "inversions": inversions,
                               "fault": f"{name} drives nothing from QN"})
                break
            net = qn
    return sorted(chains, key=lambda chain: chain["index"])


# testbench

def port_declarations(module):
    declared = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        declared.append((port, module.direction[port], width))
    return declared


def write_testbench(path, module, chains, cycles):
    count = len(chains)
    lengths = ", ".join(str(len(chain["flops"])) for chain in sorted(chains, key=lambda c: c["index"]))
    flips = ", ".join(str(chain["inversions"] % 2) for chain in sorted(chains, key=lambda c: c["index"]))
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
            "clk": "clk", "ring_clk": "clk", "scan_in": "scan_in"}
    lines = []
    for port, direction, width in port_declarations(module):
        if direction == "input":
            lines.append(f"    .{port}({held.get(port, ZERO)})")
        elif port == "scan_out":
            lines.append(f"    .{port}(scan_out)")
        else:
            lines.append(f"    .{port}()")
    connections = ",\n".join(lines)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int MARGIN = {MARGIN};
  localparam int TRACED [CHAINS] = '{{{lengths}}};
  localparam bit FLIP [CHAINS] = '{{{flips}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] got [CYCLES];

  {module.name} dut (
{connections}
  );

  always #({SHIFT_PERIOD_NS / 2}) clk = ~clk;

  // pattern
  initial begin
    logic [63:0] state;
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        sent[t][c] = state[32];
      end
    end
  end

  // shift
  initial begin
    int failures;
    failures = 0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      scan_in = sent[t];
      #1;
      got[t] = scan_out;
    end

    // Each chain should return the pattern after exactly its traced length.
    for (int c = 0; c < CHAINS; c++) begin
      int measured;
      int hits;
      measured = -1;
      hits = 0;
      for (int lag = 0; lag <= TRACED[c] + MARGIN; lag++) begin
        bit same;
        same = 1'b1;
        for (int t = lag; t < CYCLES && same; t++) begin
          if (got[t][c] !== (sent[t - lag][c] ^ FLIP[c])) same = 1'b0;
        end
        if (same) begin
          measured = lag;
          hits++;
        end
      end
      if (hits != 1 || measured != TRACED[c]) failures++;
      $display("chain %0d traced %0d measured %0d hits %0d", c, TRACED[c], measured, hits);
    end
    $display("shifted %0d cycles, %0d chains wrong", CYCLES, failures);
    if (failures != 0) $error("scan shift failed");
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# simulator

def run_simulator(command, files, top, work, log_path, timeout):
    # The simulator runs in the work folder, so the list is named by its full path.
    listing = os.path.abspath(os.path.join(work, "files.f"))
    with open(listing, "w") as handle:
        handle.write("\n".join(os.path.abspath(file) for file in files) + "\n")
    if "{files}" not in command or "{top}" not in command:
        raise Failure("the simulator command has no place for {files} and {top}")
    words = [word.replace("{files}", listing).replace("{top}", top) for word in shlex.split(command)]
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(words, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise Failure(f"the simulator '{words[0]}' is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s")
    with open(log_path) as handle:
        return status, handle.read(), time.time() - start


def level_netlists(build, level, partition=PARTITION):
    files = [os.path.join(build, level, "final.v")]
    if level != partition:
        files.append(os.path.join(build, partition, "final.v"))
    for file in files:
        if not os.path.isfile(file):
            raise Failure(f"{file} is missing")
    return files


def check(args):
    started = time.time()
    if args.level not in (args.partition, args.top):
        raise Failure(f"the level must be {args.partition} or {args.top}")
    netlists = level_netlists(args.build, args.level, args.partition)
    work = args.work or os.path.join(args.build, "checks", f"scan_shift_{args.level}")
    os.makedirs(work, exist_ok=True)

    modules = read_modules(netlists)
    modules.update(read_modules([SRAM_MODEL], header_only=True))
    design = Design(modules, args.level)
    outputs = cell_directions(modules, design.masters)
    chain_nets = set()
    chains = trace_chains(design, outputs, chain_nets)
    if not chains:
        raise Failure(f"{args.level} has no scan_in port")

    faults = []
    for chain in chains:
        expected = f"scan_out[{chain['index']}]"
        if chain["fault"]:
            faults.append(f"chain {chain['index']}: {chain['fault']}")
        elif chain["end"] != expected and not (len(chains) == 1 and chain["end"] == "scan_out"):
            faults.append(f"chain {chain['index']} ends on {chain['end']}")
    lengths = [len(chain["flops"]) for chain in chains]
    chained = {flop for chain in chains for flop in chain["flops"]}
    flops = [inst for inst, (cell, _) in design.cells.items() if kind_of(cell) == "flop"]
    spares = [inst for inst in flops if is_spare(design, inst)]
    loose = [inst for inst in flops if inst not in chained and not is_spare(design, inst)]
    if loose:
        faults.append(f"{len(loose)} functional scan flops lie on no chain, such as {', '.join(sorted(loose)[:3])}")

    # A spare is on a chain when a chain passes through it, reaches its SI,
    # or takes its QN.
    ends = {design.net(bit): bit for bit in design.top.bits("scan_out")}
    on_chain = []
    for inst in spares:
        pins = design.cells[inst][1]
        if inst in chained or pins.get("SI") in chain_nets or \
                (pins.get("QN") is not None and reached(design, outputs, ends, pins["QN"])):
            on_chain.append(inst)
    if on_chain:
        faults.append(f"{len(on_chain)} spare flops are on a chain, such as {', '.join(sorted(on_chain)[:3])}")
    print(f"{args.level}: {len(chains)} chains traced, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} a chain; {len(spares)} spare flops, {len(on_chain)} on a chain")

    # The pattern covers the longest chain twice over, so every chain
    # returns at least its own length plus the margin.
    cycles = 2 * (max(lengths) + MARGIN)
    cell_file = os.path.join(work, "cells.v")
    write_cell_models(design.masters - set(modules), cell_file)
    bench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(bench, design.top, chains, cycles)
    status, log, seconds = run_simulator(args.simulator, [cell_file, SRAM_MODEL] + netlists + [bench],
                                         "scan_shift_tb", work, os.path.join(work, "sim.log"), args.timeout)

    rows = {int(m.group(1)): (int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r"^chain (\d+) traced (\d+) measured (-?\d+) hits (\d+)$", log, flags=re.M)}
    summary = re.search(r"^shifted (\d+) cycles, (\d+) chains wrong$", log, flags=re.M)
    print(f"{'chain':>5} {'traced':>7} {'measured':>9} {'inverted':>9}  end")
    for chain in chains:
        row = rows.get(chain["index"])
        measured = "-" if row is None else "none" if row[1] < 0 else str(row[1])
        flag = "" if row and row[0] == row[1] and row[2] == 1 and not chain["fault"] else "  <-"
        if row is None or row[1] != row[0] or row[2] != 1:
            faults.append(f"chain {chain['index']} traced {len(chain['flops'])}, measured {measured}")
        print(f"{chain['index']:>5} {len(chain['flops']):>7} {measured:>9} {'yes' if chain['inversions'] % 2 else 'no':>9}  "
              f"{chain['end'] or '-'}{flag}")
    if status != 0 and not faults:
        faults.append(f"the simulator exited with {status} (see {os.path.join(work, 'sim.log')})")
    if summary is None or len(rows) != len(chains):
        faults.append(f"the simulation printed no result for every chain (see {os.path.join(work, 'sim.log')})")

    figures = (f"{len(chains)} chains, {sum(lengths)} flops, {len(spares)} spare flops apart, {cycles} shift cycles, "
               f"simulation {seconds:.1f} s, total {time.time() - started:.1f} s")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL scan shift {args.level}: {len(faults)} faults, {figures}")
        return 1
    print(f"PASS scan shift {args.level}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="build folder")
    parser.add_argument("--level", required=True, help="the partition or the top")
    parser.add_argument("--partition", default=PARTITION, help="the partition's level")
    parser.add_argument("--top", default=TOP, help="the top's level")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top} to fill in")
    parser.add_argument("--work", help="folder for the bench and the log, by default under the build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="longest simulation in seconds")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as error:
        print(f"FAIL scan shift {args.level}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL scan shift {args.level}: the check broke off ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
