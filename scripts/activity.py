#!/usr/bin/env python3
"""Activity census of both levels on the sign-off workload: SRAM accesses, clock gates and ungated register banks."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

# keep the shared module's byte code out of the checkout
sys.dont_write_bytecode = True
from scan_shift import SRAM_MODEL, write_cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# release 1.5's top and partition, unless the caller names others
DESIGN = "design.json"
PARTITION = "ce_antenna"
SRAM_CELL = "fakeram_256x64"
GATE_CELL = "ICGx1_ASAP7_75t_R"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")

# Banks smaller than this are left out of the table of ungated banks.
MIN_BANK = 8


class Failure(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Instances are named u_*, so the unit of a register is the run of u_* names
# at the head of its path, and generate blocks stay in the register's name.
def split_unit(path):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", path)
    count = 0
    while count < len(parts) - 1 and re.match(r"u_\w+$", parts[count]):
        count += 1
    return ".".join(parts[:count]) or "-", ".".join(parts[count:])


# synthesis netlist

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


def read_netlist(path, module):
    if not os.path.isfile(path):
        raise Failure(f"no synthesis netlist {path}: run make synth")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{module}\b.*?^endmodule", text, flags=re.S | re.M)
    if not match:
        raise Failure(f"{path} holds no module {module}")
    flops, gates, srams = {}, {}, []
    for cell, name, pins in INSTANCE.findall(match.group(0)):
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        name = plain(name)
        if FLOP.match(cell):
            if "CLK" not in connections:
                raise Failure(f"flop {name} in {path} has no CLK pin")
            flops[name] = connections["CLK"]
        elif cell.startswith("ICG"):
            gates[name] = connections
        elif cell == SRAM_CELL:
            srams.append(name)
        elif LATCH.match(cell):
            raise Failure(f"latch {name} ({cell}) in {path}: the census counts flops only")
    if not flops:
        raise Failure(f"{path} holds no flops")
    return flops, gates, srams


# elaborated RTL

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_$][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|"
                   r"(<<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|~&|~\||~\^|\^~|\+:|-:|\*\*|\(\*|\*\)|.))", re.S)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"cannot read the elaborated RTL near '{text[position:position + 40]}'")
        result.append(match.group(0).strip())
        position = match.end()
    return result


OPEN = {"(": ")", "[": "]", "{": "}"}


def closing(words, start):
    """Index of the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(words)):
        if words[index] in OPEN:
            depth += 1
        elif words[index] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index
    raise Failure(f"unbalanced brackets near {' '.join(words[start:start + 12])}")


def text_of(words):
    # An escaped name ends at white space, so it keeps a space of its own.
    return " ".join(f"{word} " if word.startswith("\\") else word for word in words)


def strip_parens(words):
    while len(words) > 1 and words[0] == "(" and closing(words, 0) == len(words) - 1:
        words = words[1:-1]
    return words


TRUE, FALSE = "1'b1", "1'b0"


def both(first, second):
    if first == TRUE:
        return second
    if second == TRUE:
        return first
    if FALSE in (first, second):
        return FALSE
    return f"(({first}) && ({second}))"


def either(first, second):
    if first == FALSE:
        return second
    if second == FALSE:
        return first
    if TRUE in (first, second):
        return TRUE
    return f"(({first}) || ({second}))"


def choose(condition, when_true, when_false):
    if when_true == when_false:
        return when_true
    if (when_true, when_false) == (TRUE, FALSE):
        return f"(({condition}) ? {TRUE} : {FALSE})"
    return f"(({condition}) ? ({when_true}) : ({when_false}))"


def negate(condition):
    return f"(({condition}) ? {FALSE} : {TRUE})"


def names_in(words):
    return {plain(word) for word in words if word.startswith("\\") or re.match(r"[A-Za-z_]", word)}


def value_leaves(words, target):
    """Arms of the assigned value that are not the register's own."""
    words = strip_parens(words)
    if words == target:
        return []
    depth = 0
    for index, word in enumerate(words):
        if word in OPEN:
            depth += 1
        elif word in (")", "]", "}"):
            depth -= 1
        elif word == "?" and depth == 0:
            nested = 0
            for other in range(index + 1, len(words)):
                if words[other] in OPEN:
                    depth += 1
                elif words[other] in (")", "]", "}"):
                    depth -= 1
                elif depth == 0 and words[other] == "?":
                    nested += 1
                elif depth == 0 and words[other] == ":":
                    if nested == 0:
                        return value_leaves(words[index + 1:other], target) + value_leaves(words[other + 1:], target)
                    nested -= 1
    return [words]


def load_condition(words, target):
    """Condition under which an assigned value is not the register's own (a hold)."""
    words = strip_parens(words)
    if words == target:
        return FALSE
    depth = 0
    for index, word in enumerate(words):
        if word in OPEN:
            depth += 1
        elif word in (")", "]", "}"):
            depth -= 1
        elif word == "?" and depth == 0:
            nested = 0
            for other in range(index + 1, len(words)):
                if words[other] in OPEN:
                    depth += 1
                elif words[other] in (")", "]", "}"):
                    depth -= 1
                elif depth == 0 and words[other] == "?":
                    nested += 1
                elif depth == 0 and words[other] == ":":
                    if nested == 0:
                        condition = text_of(words[:index])
                        return choose(condition, load_condition(words[index + 1:other], target),
                                      load_condition(words[other + 1:], target))
                    nested -= 1
            raise Failure(f"a ? without : in {text_of(words[:20])}")
    return TRUE


class Elaborated:
    """Declarations and clocked assignments of the flat elaborated design."""

    def __init__(self, path, top):
        with open(path) as handle:
            self.text = handle.read()
        header = re.search(rf"^module\s+{top}\s*\((.*?)\);", self.text, flags=re.S | re.M)
        if not header:
            raise Failure(f"{path} holds no module {top}")
        self.ports = [port.strip() for port in header.group(1).split(",")]
        self.direction = {}
        self.width = {}
        for kind, bits, port in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", self.text, flags=re.M):
            self.direction[port] = kind
            self.width[port] = bits
        self.registers = {}
        for msb, lsb, name, first, last in re.findall(
                r"^\s*reg\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*(?:\[(\d+):(\d+)\])?\s*(?:=[^;]*)?;",
                self.text, flags=re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            depth = abs(int(first) - int(last)) + 1 if first else 0
            self.registers[plain(name)] = (width, depth)
        self.loads = {}
        self.values = {}
        self.sources = {}
        words = tokenize(self.text)
        index = 0
        while index < len(words):
            if words[index] == "assign":
                end = words.index(";", index)
                equal = words.index("=", index)
                self.sources.setdefault(plain(words[index + 1]), set()).update(names_in(words[equal + 1:end]))
                index = end + 1
            elif words[index] == "always" and words[index + 1] == "@":
                index += 2
                if words[index] == "*":
                    index += 1
                    index = self.statement(words, index, None)
                    continue
                end = closing(words, index)
                clocked = any(word in ("posedge", "negedge") for word in words[index:end])
                index = self.statement(words, end + 1, TRUE if clocked else None)
            else:
                index += 1

    def statement(self, words, index, condition):
        word = words[index]
        if word == "begin":
            index += 1
            if words[index] == ":":
                index += 2
            while words[index] != "end":
                index = self.statement(words, index, condition)
            return index + 1
        if word == ";":
            return index + 1
        if word == "if":
            end = closing(words, index + 1)
            test = text_of(words[index + 2:end])
            index = self.statement(words, end + 1, None if condition is None else both(condition, f"(({test}) ? {TRUE} : {FALSE})"))
            if index < len(words) and words[index] == "else":
                index = self.statement(words, index + 1, None if condition is None else both(condition, negate(test)))
            return index
        if word in ("case", "casez", "casex"):
            if word != "case" and condition is not None:
                raise Failure(f"{word} in a clocked block is not read by the census")
            end = closing(words, index + 1)
            subject = text_of(words[index + 2:end])
            index = end + 1
            taken = FALSE
            while words[index] != "endcase":
                if words[index] == "default":
                    index += 1
                    if words[index] == ":":
                        index += 1
                    match = negate(taken) if taken != FALSE else TRUE
                else:
                    labels, start, depth = [], index, 0
                    while depth or words[index] != ":":
                        if words[index] in OPEN:
                            depth += 1
                        elif words[index] in (")", "]", "}"):
                            depth -= 1
                        elif words[index] == "," and depth == 0:
                            labels.append(text_of(words[start:index]))
                            start = index + 1
                        index += 1
                    labels.append(text_of(words[start:index]))
                    index += 1
                    match = FALSE
                    for label in labels:
                        match = either(match, f"((({subject}) == ({label})) ? {TRUE} : {FALSE})")
                    match = both(negate(taken), match) if taken != FALSE else match
                    taken = either(taken, match)
                index = self.statement(words, index, None if condition is None else both(condition, match))
            return index + 1
        # assignment
        start, depth = index, 0
        while depth or words[index] not in ("<=", "="):
            if words[index] in OPEN:
                depth += 1
            elif words[index] in (")", "]", "}"):
                depth -= 1
            elif words[index] == ";" and depth == 0:
                raise Failure(f"cannot read the statement {text_of(words[start:index])}")
            index += 1
        target = words[start:index]
        value_start = index + 1
        index = value_start
        while depth or words[index] != ";":
            if words[index] in OPEN:
                depth += 1
            elif words[index] in (")", "]", "}"):
                depth -= 1
            index += 1
        name = plain(target[0])
        if condition is None:
            self.sources.setdefault(name, set()).update(names_in(words[value_start:index]))
        else:
            # Only a whole register can hold itself, so a part or an element
            # that is written counts as a load.
            load = load_condition(words[value_start:index], target) if len(target) == 1 else TRUE
            self.loads[name] = either(self.loads.get(name, FALSE), both(condition, load))
            for leaf in value_leaves(words[value_start:index], target):
                self.values.setdefault(name, set()).update(names_in(leaf))
        return index + 1

    def feeds_itself(self, register):
        """Whether the register's assigned values read the register through logic, so that a hold
        can be folded into the data, bit by bit, and the condition tells no enable."""
        seen = set()
        pending = list(self.values.get(register, ()))
        while pending:
            name = pending.pop()
            if name == register:
                return True
            if name in seen:
                continue
            seen.add(name)
            pending.extend(self.sources.get(name, ()))
        return False

    def resolve(self, flop):
        """Register and bank of a flop's base name, or None."""
        if flop in self.registers:
            return flop
        match = re.match(r"(.*)\[(\d+)\]$", flop)
        if match and match.group(1) in self.registers and self.registers[match.group(1)][0] > 1:
            return match.group(1)
        match = re.match(r"(.*)\[(\d+)\]\[(\d+)\]$", flop)
        if match and self.registers.get(match.group(1), (0, 0))[1] > 0:
            return match.group(1)
        return None


def bank_of(register):
    # Arrays are elaborated element by element (name[3]), and a bank is the
    # whole array.
    match = re.match(r"(.*)\[\d+\]$", register)
    return match.group(1) if match else register


# levels

class Level:
    def __init__(self, name, netlist, prefix, rtl_path, elaborated):
        self.name = name
        self.prefix = prefix
        self.rtl_path = rtl_path
        flops, gates, self.srams = read_netlist(netlist, name)
        self.gates = {}
        gated_by = {}
        for gate, pins in gates.items():
            rtl = re.sub(r"\.u_icg$", "", gate)
            if rtl == gate or "GCLK" not in pins or pins.get("CLK") not in ("clk", "ring_clk"):
                raise Failure(f"{netlist}: gate {gate} is not a ce_clock_gate on a free clock")
            self.gates[rtl] = {"clock": pins["CLK"], "flops": 0}
            gated_by[pins["GCLK"]] = rtl
        self.banks = {}
        self.unmapped = []
        for flop, clock in flops.items():
            base = re.sub(r"\$_\w+_$", "", flop)
            if clock in gated_by:
                self.gates[gated_by[clock]]["flops"] += 1
                gate = gated_by[clock]
            elif clock in ("clk", "ring_clk"):
                gate = None
            else:
                raise Failure(f"{netlist}: flop {flop} is clocked by {clock}, neither a port nor a gate")
            register = elaborated.resolve(prefix + base)
            if register is None:
                self.unmapped.append(base)
                key = (base, gate, clock)
            else:
                key = (bank_of(register[len(prefix):]), gate, clock)
            bank = self.banks.setdefault(key, {"flops": 0, "registers": set()})
            bank["flops"] += 1
            if register is not None:
                bank["registers"].add(register)


# simulation

def harness(path, vcd, elaborated, probes, watched, top, bench_top):
    inputs = [port for port in elaborated.ports if elaborated.direction.get(port) == "input"]
    outputs = [port for port in elaborated.ports if elaborated.direction.get(port) == "output"]
    lines = ["`timescale 1ns/1ps", "module activity_tb;", "", f"  {bench_top} bench ();", ""]
    for port in outputs:
        lines.append(f"  wire {elaborated.width[port]} shadow_{port};")
    connections = [f"    .{port}(bench.dut.{port})" for port in inputs]
    connections += [f"    .{port}(shadow_{port})" for port in outputs]
    lines += ["", f"  {top}_activity shadow (", ",\n".join(connections), "  );", ""]
    lines += ["  // shadow against the RTL", "  int compared = 0;", "  int mismatches = 0;", "",
              "  always @(negedge bench.clk) begin", "    if (bench.rst_n === 1'b1) begin", "      compared++;"]
    for port in outputs:
        lines.append(f"      if (shadow_{port} !== bench.dut.{port}) mismatches++;")
    lines += ["    end", "  end", "",
              "  final $display(\"shadow compared %0d cycles, %0d mismatches\", compared, mismatches);", "",
              "  initial begin", f"    $dumpfile(\"{vcd}\");"]
    for signal in watched + [f"shadow.{probe}" for probe in probes]:
        lines.append(f"    $dumpvars(0, {signal});")
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log_path, timeout, what):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        raise Failure(f"the command '{command[0]}' of the {what} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"the {what} ran past {timeout} s")
    with open(log_path) as log:
        return status, log.read(), time.time() - start


def fill(template, **values):
    words = []
    for word in shlex.split(template):
        if "{include}" in word:
            words += [word.replace("{include}", value) for value in values["include"]]
        elif word == "{files}" and isinstance(values.get("files"), list):
            words += values["files"]
        else:
            for key, value in values.items():
                if isinstance(value, str):
                    word = word.replace("{" + key + "}", value)
            words.append(word)
    return words


# VCD

def read_vcd(path, clocks, resets, counted, sampled):
    """Edges after each reset's release, edges with each counted signal high,
    changes of the others, and per-edge values of the sampled ones."""
    if not os.path.isfile(path):
        raise Failure(f"the simulation wrote no VCD {path}")
    ids = {}
    scopes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes[1:] + [plain(words[4])])
                ids.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        names = {name: code for code, list_ in ids.items() for name in list_}
        needed = list(clocks.values()) + list(resets.values()) + list(counted) + list(sampled)
        missing = [name for name in needed if name not in names]
        if missing:
            raise Failure(f"the VCD has no signal {', '.join(missing[:5])}" + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))

        value = {}
        clock_of = {names[signal]: domain for domain, signal in clocks.items()}
        reset_of = {names[signal]: domain for domain, signal in resets.items()}
        live = {domain: False for domain in clocks}
        edges = {domain: 0 for domain in clocks}
        watch = {}
        for signal, domain in counted.items():
            watch.setdefault(names[signal], []).append((signal, domain))
        high = {signal: 0 for signal in counted}
        since = {signal: 0 for signal in counted}
        changes = {signal: 0 for signal in counted}
        sample_codes = [(signal, names[signal], domain) for signal, domain in sampled.items()]
        samples = {signal: [] for signal in sampled}
        pending = {}

        def settle():
            rising = [clock_of[code] for code, new in pending.items()
                      if code in clock_of and value.get(code) == "0" and new == "1"]
            for domain in rising:
                if live[domain]:
                    edges[domain] += 1
                    for signal, code, own in sample_codes:
                        if own == domain:
                            samples[signal].append(value.get(code, "x"))
            for code, new in pending.items():
                old = value.get(code)
                if old == new:
                    continue
                for signal, domain in watch.get(code, ()):
                    if old == "1":
                        high[signal] += edges[domain] - since[signal]
                    since[signal] = edges[domain]
                    if live[domain]:
                        changes[signal] += 1
                value[code] = new
                if code in reset_of and new == "1":
                    live[reset_of[code]] = True
            pending.clear()

        for line in handle:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                settle()
            elif head in "01xXzZ":
                pending[line[1:].strip()] = head.lower()
            elif head in "bBrR":
                bits, code = line[1:].split()
                pending[code] = bits.lower()
        settle()
    for signal, domain in counted.items():
        if value.get(names[signal]) == "1":
            high[signal] += edges[domain] - since[signal]
    return edges, high, changes, samples


# tables

def share(count, total):
    return f"{100.0 * count / total:6.2f}" if total else "     -"


def write_table(path, level, edges, results, commit):
    clk = edges["clk"]
    lines = [f"Generated by scripts/activity.py from the RTL of commit {commit} and the bench's workload run",
             f"Activity census of {level.name} ({'instance ' + level.rtl_path if level.prefix else 'the spine, without its four partitions'})",
             f"Workload cycles: {clk} rising edges of clk after the release of rst_n"
             + (f", {edges['ring_clk']} of ring_clk after ring_rst_n" if "ring_clk" in edges and level.prefix == "" else ""),
             ""]

    if level.srams:
        lines += ["SRAM accesses", "", f"{'SRAM':<32} {'enabled':>8} {'writes':>8} {'reads':>8} {'enabled %':>10} {'writes %':>9} {'reads %':>8}"]
        for sram in sorted(level.srams):
            enabled, writes, reads = results["srams"][sram]
            lines.append(f"{sram:<32} {enabled:>8} {writes:>8} {reads:>8} {share(enabled, clk):>10} {share(writes, clk):>9} {share(reads, clk):>8}")
        total = [sum(results["srams"][sram][column] for sram in level.srams) for column in range(3)]
        lines.append(f"{'all ' + str(len(level.srams)):<32} {total[0]:>8} {total[1]:>8} {total[2]:>8} "
                     f"{share(total[0], clk * len(level.srams)):>10} {share(total[1], clk * len(level.srams)):>9} "
                     f"{share(total[2], clk * len(level.srams)):>8}")
        lines.append("")

    lines += ["Clock gates", "",
              "The enable is sampled at every rising edge of the gate's clock after the release.", "",
              f"{'gate':<48} {'flops':>6} {'enabled':>8} {'enabled %':>10}"]
    for gate in sorted(level.gates, key=lambda gate: (-results["gates"][gate] / max(edges[level.gates[gate]["clock"]], 1), gate)):
        count = results["gates"][gate]
        lines.append(f"{gate:<48} {level.gates[gate]['flops']:>6} {count:>8} {share(count, edges[level.gates[gate]['clock']]):>10}")
    gated = sum(gate["flops"] for gate in level.gates.values())
    lines += [f"{'all ' + str(len(level.gates)) + ' gates':<48} {gated:>6}", ""]

    lines += ["Register banks on the free clock",
              "",
              f"Banks of {MIN_BANK} flops or more, by flops times the share of cycles without a load. The measure is",
              "'enable' where the share counts cycles with the RTL enable true, and 'change' where it counts cycles",
              "in which any bit of the bank changed, which is a lower bound on the enable's share.",
              "",
              f"{'unit':<28} {'bank':<40} {'clock':<9} {'flops':>6} {'loads':>8} {'load %':>7} {'measure':<8} {'idle flops':>10}"]
    rows = []
    for (bank, gate, clock), entry in level.banks.items():
        if gate is not None or entry["flops"] < MIN_BANK:
            continue
        count, measure = results["banks"][(bank, clock)]
        total = edges[clock]
        idle = entry["flops"] * (1.0 - count / total) if total else 0.0
        unit, name = split_unit(bank)
        rows.append((idle, unit, name, clock, entry["flops"], count, share(count, total), measure))
    if not rows:
        raise Failure(f"{level.name}: no ungated bank of {MIN_BANK} flops or more")
    for idle, unit, name, clock, flops, count, percent, measure in sorted(rows, key=lambda row: (-row[0], row[1], row[2])):
        lines.append(f"{unit:<28} {name:<40} {clock:<9} {flops:>6} {count:>8} {percent:>7} {measure:<8} {idle:>10.1f}")
    lines.append("")

    lines += ["Flops by unit", "", f"{'unit':<20} {'gated':>7} {'free':>7} {'free in banks >= ' + str(MIN_BANK):>18} {'free idle':>10}"]
    units = {}
    for (bank, gate, clock), entry in level.banks.items():
        unit = split_unit(bank)[0].split(".")[0]
        row = units.setdefault(unit, [0, 0, 0, 0.0])
        if gate is None:
            row[1] += entry["flops"]
            if entry["flops"] >= MIN_BANK:
                count = results["banks"][(bank, clock)][0]
                row[2] += entry["flops"]
                row[3] += entry["flops"] * (1.0 - count / edges[clock])
        else:
            row[0] += entry["flops"]
    for unit in sorted(units):
        gated_flops, free, banked, idle = units[unit]
        lines.append(f"{unit:<20} {gated_flops:>7} {free:>7} {banked:>18} {idle:>10.1f}")
    totals = [sum(row[column] for row in units.values()) for column in range(4)]
    lines.append(f"{'total':<20} {totals[0]:>7} {totals[1]:>7} {totals[2]:>18} {totals[3]:>10.1f}")
    lines.append("")
    lines.append("'free idle' is the sum over the unit's banks in the table above of flops times the share of cycles without a load.")
    if level.unmapped:
        lines.append(f"{len(level.unmapped)} flops have no register in the elaborated RTL and are counted under their own names.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("--simulator", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--elaborate", required=True, help="elaboration command with {include}, {top}, {out} and {files}")
    parser.add_argument("--design", default=DESIGN, help="design description of the top, whose bench runs")
    parser.add_argument("--partition", default=PARTITION, help="the partition's level")
    parser.add_argument("--work", help="folder for the runs, by default activity in the build folder")
    parser.add_argument("--instance", default="u_ant0", help="the partition's instance in the top")
    parser.add_argument("--plusargs", default="+test=workload +seed=1")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work or os.path.join(args.build, "activity"))
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    top = design["top"]
    files = [os.path.join(ROOT, file) for file in design["files"]]
    includes = [os.path.join(ROOT, folder) for folder in design["inc"]]

    # flat RTL with hold forms
    flat = os.path.join(work, "flat.sv")
    status, log, seconds = run(fill(args.elaborate, include=includes, top=top, out=flat, files=files),
                               os.path.join(work, "elaborate.log"), args.timeout, "elaboration")
    if status != 0 or not os.path.isfile(flat):
        raise Failure(f"the elaboration failed (exit {status}), see {work}/elaborate.log")
    elaborated = Elaborated(flat, top)
    print(f"elaborated {top}: {len(elaborated.registers)} registers, {len(elaborated.loads)} with clocked assignments ({seconds:.0f} s)")

    prefix = args.instance + "."
    levels = [Level(args.partition, os.path.join(args.build, args.partition, "synth.v"), prefix, f"dut.{args.instance}",
                    elaborated),
              Level(top, os.path.join(args.build, top, "synth.v"), "", "dut", elaborated)]
    if not any(register.startswith(prefix) for register in elaborated.registers):
        raise Failure(f"the elaborated RTL has no register under the instance {args.instance}")

    # probes: one load wire a bank, or its value where an element has no enable
    probes, definitions = [], []
    counted, sampled = {}, {}
    signal_of = {}
    for level in levels:
        for (bank, gate, clock), entry in level.banks.items():
            if gate is not None or entry["flops"] < MIN_BANK or not entry["registers"]:
                continue
            registers = sorted(entry["registers"])
            key = (level.prefix + bank, clock)
            if key in signal_of:
                continue
            if all(register in elaborated.loads and not elaborated.feeds_itself(register) for register in registers):
                condition = FALSE
                for register in registers:
                    condition = either(condition, elaborated.loads[register])
                name = f"act_load_{len(probes)}"
                definitions.append(f"  wire {name} = {condition};")
                probes.append(name)
                counted[f"shadow.{name}"] = clock
                signal_of[key] = ("enable", [f"shadow.{name}"])
            else:
                parts, width = [], 0
                for register in registers:
                    bits, depth = elaborated.registers[register]
                    for element in range(depth) if depth else [None]:
                        parts.append(escaped(register) + ("" if element is None else f"[{element}]"))
                        width += bits
                name = f"act_value_{len(probes)}"
                definitions.append(f"  wire [{width - 1}:0] {name} = {{{', '.join(parts)}}};")
                probes.append(name)
                counted[f"shadow.{name}"] = clock
                signal_of[key] = ("change", [f"shadow.{name}"])

    watched = ["bench.clk", "bench.rst_n", "bench.ring_clk", "bench.ring_rst_n"]
    for level in levels:
        scope = f"bench.{level.rtl_path}"
        for gate, entry in level.gates.items():
            signal = f"{scope}.{gate}.enable"
            watched.append(signal)
            counted[signal] = entry["clock"]
        for sram in level.srams:
            rtl = re.sub(r"\.u_mem$", "", sram)
            for pin in ("ce_in", "we_in"):
                signal = f"{scope}.{rtl}.{pin}"
                watched.append(signal)
                sampled[signal] = "clk"

    # shadow copy, cell models and harness
    with open(os.path.join(work, "shadow.sv"), "w") as handle:
        body = re.sub(rf"^module\s+{top}\b", f"module {top}_activity", elaborated.text, count=1, flags=re.M)
        cut = body.rindex("endmodule")
        handle.write("`timescale 1ns/1ps\n" + body[:cut] + "\n".join(definitions) + "\n" + body[cut:])
    masters = set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", elaborated.text))
    write_cell_models(masters, os.path.join(work, "cells.v"))
    vcd = os.path.join(work, "activity.vcd")
    harness(os.path.join(work, "activity_tb.sv"), vcd, elaborated, probes, watched, top, design["bench"]["top"])

    bench = design["bench"]
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as handle:
        sources = [f"+incdir+{folder}" for folder in includes] + [os.path.join(work, "cells.v"), SRAM_MODEL] + files
        sources += [os.path.join(ROOT, file) for file in bench["files"]]
        sources += [os.path.join(work, "shadow.sv"), os.path.join(work, "activity_tb.sv")]
        handle.write("\n".join(sources) + "\n")
    if os.path.exists(vcd):
        os.remove(vcd)
    command = fill(args.simulator, files=listing, top="activity_tb") + shlex.split(args.plusargs)
    status, log, seconds = run(command, os.path.join(work, "sim.log"), args.timeout, "simulation")
    print(f"simulated the workload in {seconds:.0f} s, log in {work}/sim.log")
    if status != 0:
        raise Failure(f"the simulation failed (exit {status}), see {work}/sim.log")
    if not re.search(r"^BENCH PASS$", log, flags=re.M):
        raise Failure(f"the bench did not print its pass, see {work}/sim.log")
    match = re.search(r"^shadow compared (\d+) cycles, (\d+) mismatches$", log, flags=re.M)
    if not match:
        raise Failure("the harness did not report the shadow comparison")
    if int(match.group(1)) == 0 or int(match.group(2)) != 0:
        raise Failure(f"the elaborated copy differs from the RTL at its outputs in {match.group(2)} of {match.group(1)} cycles")
    print(f"the elaborated copy matches the RTL at its outputs in all {match.group(1)} cycles")

    edges, high, changes, samples = read_vcd(vcd, {"clk": "bench.clk", "ring_clk": "bench.ring_clk"},
                                              {"clk": "bench.rst_n", "ring_clk": "bench.ring_rst_n"}, counted, sampled)
    if edges["clk"] == 0:
        raise Failure("the VCD holds no clock edge after the release of rst_n")
    print(f"read the VCD: {edges['clk']} clk and {edges['ring_clk']} ring_clk edges after reset")

    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip() or "unknown"
    for level in levels:
        scope = f"bench.{level.rtl_path}"
        results = {"srams": {}, "gates": {}, "banks": {}}
        for sram in level.srams:
            rtl = re.sub(r"\.u_mem$", "", sram)
            enables = samples[f"{scope}.{rtl}.ce_in"]
            writes = samples[f"{scope}.{rtl}.we_in"]
            results["srams"][sram] = (sum(1 for ce in enables if ce == "1"),
                                      sum(1 for ce, we in zip(enables, writes) if ce == "1" and we == "1"),
                                      sum(1 for ce, we in zip(enables, writes) if ce == "1" and we == "0"))
        for gate in level.gates:
            results["gates"][gate] = high[f"{scope}.{gate}.enable"]
        for (bank, gate, clock), entry in level.banks.items():
            if gate is not None or entry["flops"] < MIN_BANK:
                continue
            found = signal_of.get((level.prefix + bank, clock))
            if found is None:
                raise Failure(f"{level.name}: bank {bank} has no register in the elaborated RTL")
            measure, signals = found
            if measure == "enable":
                results["banks"][(bank, clock)] = (high[signals[0]], measure)
            else:
                results["banks"][(bank, clock)] = (changes[signals[0]], measure)
        path = os.path.join(work, f"{level.name}.txt")
        write_table(path, level, edges, results, commit)
        print(f"wrote {path}")
    print(f"PASS activity census in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
