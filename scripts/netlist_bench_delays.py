#!/usr/bin/env python3
"""Extra bench on the final netlists of each level, with the delays of one or more corners, or none."""
import argparse
import concurrent.futures
import json
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, SRAM_MODEL, read_modules, write_cell_models, run_simulator  # noqa: E402
import unapplied_delays  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# the levels of release 1.5, unless the caller names others
PARTITION = "ce_antenna"
TOP = "kootenay_ce"
BENCH_INSTANCE = "dut"
LAYOUT_INSTANCE = "u_layout"
PERIOD_NS = 0.9042
CLOCKS = {"clk": PERIOD_NS, "ring_clk": 4.0}

# The slow corner runs on the late delays, the fast one on the early ones.
SIDES = {"ss": "max", "ff": "min"}

# first flop of the two-flop synchronizers, in the names of the netlist
FIRST_STAGE = re.compile(r"_sync\.stage1\$")
RESET_CHANGE = r"^asynchronous input (\w+) changes to ([01xz]) at ([\d.]+) ns$"

# The flops whose clear pins see each reset pin itself, and so may take its
# release inside their window. Every other register takes the release from
# stage 2 on an edge of its clock, as any other path.
SYNCHRONIZERS = {"rst_n": ("u_core_reset_sync.stage1$", "u_core_reset_sync.stage2$"),
                 "ring_rst_n": ("u_ring_reset_sync.stage1$", "u_ring_reset_sync.stage2$")}

# cycles of each test in the runs of releases 1.3 to 1.5, to start the longest first; only
# the order depends on them. The derivative's after_re tests take the length of the mid_re
# test they replace, and back_to_back that of six 273-PRB symbols at one RE a cycle.
LENGTH = {"test=row_read": 107721, "test=row": 54734, "test=back_to_back": 20400, "test=late_extra": 15561,
          "test=arrival": 14694, "test=second_start": 9796, "test=abandon": 7252, "test=mid_re_reset": 6986,
          "test=after_re_reset": 6986, "test=mid_re_abandon": 6154, "test=after_re_abandon": 6154,
          "test=core_reset": 5714, "test=ring_reset": 4535, "test=mid_re_start": 3623, "test=after_re_start": 3623}


def design_files(path):
    with open(path) as handle:
        return json.load(handle)["files"]


def read_clocks(path):
    """Mean clock arrival in ns at the registers, by clock, as the SDF session measured it."""
    arrivals = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\w+) (-?[\d.]+) (\d+)", line.strip())
                if not match:
                    raise Failure(f"{path} line {number} is not read: {line.strip()}")
                arrivals[match.group(1)] = float(match.group(2)) / 1000.0
    except OSError as error:
        raise Failure(str(error))
    if "clk" not in arrivals:
        raise Failure(f"{path} gives no arrival of clk")
    return arrivals


def read_reached(path, synchronizers):
    """Registers of each reset pin's own domain that its fall reaches, by pin, as the SDF session found them."""
    reached = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\w+) (\w+) (\S+)", line.strip())
                if not match or CLOCKS.get(match.group(2)) is None or clock_of(match.group(1)) != match.group(2):
                    raise Failure(f"{path} line {number} is not read: {line.strip()}")
                reached.setdefault(match.group(1), set()).add(match.group(3).replace("/", "."))
    except OSError as error:
        raise Failure(str(error))
    for port, names in SYNCHRONIZERS.items() if synchronizers else ():
        for name in names:
            if port in reached and not any(register.startswith(name) for register in reached[port]):
                raise Failure(f"{path}: the synchronizer flop {name} is not reached from {port}")
    return reached


def register_of(line, scopes):
    """Instance of a violation line, as the netlist inside the level's scope names it."""
    fields = line.split("\t")
    if len(fields) < 4:
        raise Failure(f"the violation line '{line[:80]}' is not read")
    for scope in scopes:
        if fields[1].startswith(scope + "."):
            return fields[1][len(scope) + 1:], fields[3]
    return fields[1], fields[3]


def excused_by_reset(moment, register, changes, reached):
    """The reset edge that excuses a violation, or None.

    A fall may reach every register behind the pin's synchronizer inside its
    window, and a release only the synchronizer's own flops, in the two
    cycles of the pin's own clock that follow the change.
    """
    for port, value, at in changes:
        low = 1000 * at
        if not low <= moment <= low + 1000 * 2 * CLOCKS[clock_of(port)]:
            continue
        if value == "0" and register in reached.get(port, ()):
            return f"{port} fall at {at:.3f} ns"
        if value == "1" and any(register.startswith(name) for name in SYNCHRONIZERS.get(port, ())):
            return f"{port} release at {at:.3f} ns"
    return None


def renamed_netlist(source, module, name, path):
    """Copy of a netlist with its module renamed, so that a wrapper can take the old name."""
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(rf"^module\s+{module}\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise Failure(f"{source} holds {count} modules named {module}")
    with open(path, "w") as handle:
        handle.write(text)


def asynchronous_inputs(sdc):
    """Inputs that the level's constraints time from the port alone, without hold."""
    with open(sdc) as handle:
        return set(re.findall(r"^\s*set_false_path\s+-hold\s+-from\s+\[get_ports\s+(\w+)\]", handle.read(), flags=re.M))


def clock_of(port):
    return "ring_clk" if port.startswith("ring_") else "clk"


def constant_inputs(sdc):
    """Inputs that the level's constraints hold constant in this mode."""
    with open(sdc) as handle:
        return set(re.findall(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]", handle.read(), flags=re.M))


def write_wrapper(path, module, inner, arrivals, asynchronous, constant=frozenset()):
    """Module that takes the netlist's place and delays each input by its clock's mean arrival.

    The port budgets count from the mean clock arrival at the registers, but
    the bench, and the RTL of the top at the partition level, change their
    outputs at the clock pin's edge. Clocks and asynchronous inputs go
    straight through, and each change of an asynchronous input is printed.
    So do the inputs that the mode holds constant (scan_en, scan_mode), which
    the bench sets at time zero: delayed, they would still be unknown at the
    first edges and reach the scan multiplexers of the output registers.
    """
    lines = ["`timescale 1ns/1ps", f"module {module} ("]
    lines.append(",\n".join(f"  {port}" for port in inner.ports))
    lines.append(");")
    for port in inner.ports:
        span = inner.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {inner.direction[port]} {width}{port};")
    connections = []
    for port in inner.ports:
        if port in asynchronous:
            lines.append(f'  always @({port}) $display("asynchronous input {port} changes to %b at %0.3f ns", {port}, $realtime);')
        if inner.direction[port] == "input" and port not in CLOCKS and port not in asynchronous and port not in constant:
            span = inner.ranges.get(port)
            width = f"[{span[0]}:{span[1]}] " if span else ""
            lines.append(f"  wire {width}{port}_late;")
            lines.append(f"  assign #({arrivals[clock_of(port)]:.4f}) {port}_late = {port};")
            connections.append(f"    .{port}({port}_late)")
        else:
            connections.append(f"    .{port}({port})")
    lines.append(f"  {inner.name} {LAYOUT_INSTANCE} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def violations_of(path, log, closing):
    """Timing check violations that the simulator wrote, as (time in ps, line).

    None when the report or the simulator's closing line of it is missing.
    """
    if re.search(closing, log, flags=re.M) is None or not os.path.exists(path):
        return None
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or fields[0] == "t":
                continue
            if not re.fullmatch(r"\d+", fields[0]):
                raise Failure(f"{path}: the line '{line.strip()[:80]}' is not read")
            found.append((int(fields[0]), line.strip()))
    return found


def level_job(args, level, corner, sdf, clocks, work):
    """Sources, SDF scopes and runs of one level at one corner."""
    delays = corner != "none"
    config = os.path.join(ROOT, "signoff", f"{level}.toml")
    with open(config, "rb") as stream:
        benches = tomllib.load(stream).get("extra_bench", [])
    if not benches:
        raise Failure(f"{config} has no extra bench")

    partition_netlist = os.path.join(args.build, args.partition, "final.v")
    top_netlist = os.path.join(args.top_dir or os.path.join(args.build, args.top), "final.v")
    netlists = [partition_netlist] + ([top_netlist] if level == args.top else [])
    for netlist in netlists:
        if not os.path.isfile(netlist):
            raise Failure(f"{netlist} is missing")
    if delays and not os.path.isfile(sdf):
        raise Failure(f"{sdf} is missing")
    os.makedirs(work, exist_ok=True)

    modules = read_modules(netlists)
    modules.update(read_modules([SRAM_MODEL], header_only=True))
    masters = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cell_file = os.path.join(work, "cells.v")
    write_cell_models(masters, cell_file, flop_delay=not delays)

    # The level's own netlist takes a wrapper that delays its inputs, and
    # the SDF goes to the netlist inside it.
    sources = [cell_file, SRAM_MODEL]
    reached = {}
    if delays:
        arrivals = read_clocks(clocks)
        reached = read_reached(os.path.splitext(clocks)[0] + ".reached", level == args.top)
        if level == args.top and "ring_clk" not in arrivals:
            raise Failure(f"{clocks} gives no arrival of ring_clk")
        inner = f"{level}_layout"
        renamed = os.path.join(work, f"{inner}.v")
        renamed_netlist(netlists[-1], level, inner, renamed)
        wrapper = os.path.join(work, f"{level}_wrapper.v")
        layout = modules[level]
        layout.name = inner
        sdc = os.path.join(ROOT, "constraints", f"{level}.func.sdc")
        write_wrapper(wrapper, level, layout, arrivals, asynchronous_inputs(sdc), constant_inputs(sdc))
        sources += netlists[:-1] + [renamed, wrapper]
    else:
        sources += netlists

    if level == args.partition:
        # The top's RTL holds the copies, and the partition's own RTL stays
        # out, since its netlist takes its place.
        files = design_files(os.path.join(ROOT, "designs", f"{args.partition}.json"))
        with open(os.path.join(ROOT, "rtl", f"{args.top}.v")) as handle:
            copies = re.findall(rf"^\s*{args.partition}\s+(\w+)\s*\(", handle.read(), flags=re.M)
        if len(copies) != 4:
            raise Failure(f"the top's RTL holds {len(copies)} copies of {args.partition}, not 4")
        sources += [os.path.join(ROOT, name) for name in files if name != f"rtl/{args.partition}.v"]
        scopes = [f"{BENCH_INSTANCE}.{copy}.{LAYOUT_INSTANCE}" for copy in copies]
    else:
        scopes = [f"{BENCH_INSTANCE}.{LAYOUT_INSTANCE}"]

    # Runs that the configuration does not hold yet take its first bench.
    held = {plusargs for bench in benches for plusargs in bench["plusargs"]}
    extra = [plusargs for plusargs in args.run if plusargs not in held]
    if extra:
        benches = benches + [dict(benches[0], plusargs=extra)]

    runs = []
    for bench in benches:
        files = [os.path.join(ROOT, name) for name in bench["files"]]
        includes = [f"+incdir+{os.path.join(ROOT, folder)}" for folder in bench.get("inc", [])]
        for plusargs in bench["plusargs"]:
            name = plusargs.replace("+", "").replace(" ", ",")
            if args.only and name not in args.only and plusargs not in args.run:
                continue
            runs.append({"level": level, "corner": corner, "name": name, "plusargs": plusargs, "top": bench["top"],
                         "sources": sources + files, "includes": includes, "scopes": scopes, "sdf": sdf,
                         "reached": reached, "folder": os.path.join(work, name)})
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="build folder with the levels' final netlists")
    parser.add_argument("--level", action="append", required=True, help="the partition or the top, given once or twice")
    parser.add_argument("--partition", default=PARTITION, help="the partition's level")
    parser.add_argument("--top", default=TOP, help="the top's level")
    parser.add_argument("--corner", action="append", choices=("ss", "ff", "none"), required=True,
                        help="corner, given once or more; the runs of all corners share the jobs")
    parser.add_argument("--sdf", default="{level}_{corner}.sdf",
                        help="SDF of each level at the corner, with the mean clock arrivals beside it in .clocks")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} and {top}, and with a corner {violations} and {sdf}")
    parser.add_argument("--annotate", default="",
                        help="words for one SDF file, with {side}, {scope} and {file}, repeated for {sdf}")
    parser.add_argument("--annotated", default="", help="pattern of the simulator's line for each SDF file annotated")
    parser.add_argument("--checked", default="",
                        help="pattern of the simulator's line that closes its timing check report, in ps")
    parser.add_argument("--interconnect", default="",
                        help="pattern of the simulator's interconnect delays of one SDF file, with the total and "
                             "the applied count as groups; every run must leave exactly those unapplied that "
                             "end at a port of the level")
    parser.add_argument("--work", required=True, help="folder for the logs, a folder a level")
    parser.add_argument("--cases", default=os.path.join("tests", "extra"), help="folder of the extra bench's cases")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--only", action="append", default=[], help="run only these runs, named as test=row,seed=1")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a run that the configuration does not hold, as +test=core_reset +seed=16")
    parser.add_argument("--top-dir", default="", help="folder of the top's final netlist, if not the build folder's")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    started = time.time()
    odd = [level for level in args.level if level not in (args.partition, args.top)]
    if odd:
        raise Failure(f"no such level: {', '.join(odd)}; the levels are {args.partition} and {args.top}")
    corners = list(dict.fromkeys(args.corner))
    delays = any(corner != "none" for corner in corners)
    if delays and "none" in corners:
        raise Failure("runs with and without delays need calls of their own, since their simulator commands differ")
    if delays and ("{sdf}" not in args.simulator or not args.annotate or not args.annotated or not args.checked):
        raise Failure("a corner needs {sdf} in the simulator command, --annotate, --annotated and --checked")
    if delays and "{violations}" not in args.simulator:
        raise Failure("a corner needs {violations} in the simulator command")

    # The unapplied interconnect delays that each level's SDF explains
    runs = []
    explained = {}
    for corner in corners:
        for level in args.level:
            sdf = args.sdf.format(level=level, corner=corner)
            work = os.path.join(args.work, corner, level) if len(corners) > 1 else os.path.join(args.work, level)
            runs += level_job(args, level, corner, sdf, os.path.splitext(sdf)[0] + ".clocks", os.path.abspath(work))
            if delays and args.interconnect:
                netlist = os.path.join(args.top_dir or os.path.join(args.build, args.top), "final.v") \
                    if level == args.top else os.path.join(args.build, args.partition, "final.v")
                listing = os.path.join(work, f"unapplied_{level}_{corner}.txt")
                try:
                    count, total, summary = unapplied_delays.explain(sdf, netlist, level, listing)
                except unapplied_delays.Failure as failure:
                    raise Failure(str(failure))
                explained[(level, corner)] = (count, total)
                print(f"{level} {corner}: {summary}, listed in {listing}", flush=True)
    if args.only:
        missing = set(args.only) - {run["name"] for run in runs}
        if missing:
            raise Failure(f"no such runs: {', '.join(sorted(missing))}")
    cases = os.path.join(ROOT, args.cases)

    def simulate(run):
        os.makedirs(run["folder"], exist_ok=True)
        command = args.simulator
        violations = os.path.join(run["folder"], "violations.txt")
        if os.path.exists(violations):
            os.remove(violations)
        if delays:
            annotations = " ".join(
                args.annotate.format(side=SIDES[run["corner"]], scope=f"{run['top']}.{scope}",
                                     file=os.path.abspath(run["sdf"]))
                for scope in run["scopes"])
            command = command.replace("{sdf}", annotations).replace("{violations}", violations)
        command += f" {' '.join(run['includes'])} {run['plusargs']} +cases={cases} +period_ns={PERIOD_NS}"
        status, log, seconds = run_simulator(command, run["sources"], run["top"], run["folder"],
                                             os.path.join(run["folder"], "sim.log"), args.timeout)
        return status, log, seconds, violations

    # The longest runs start first, so that the short ones fill in beside them.
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        order = sorted(runs, key=lambda run: -LENGTH.get(run["name"].split(",")[0], 0))
        futures = {pool.submit(simulate, run): run for run in order}
        for future in concurrent.futures.as_completed(futures):
            run = futures[future]
            label = f"{run['level']} {run['corner'] if delays else 'zero delay'}"
            try:
                status, log, seconds, violations = future.result()
            except Failure as failure:
                print(f"{'fail':<6} {label:<20} {run['plusargs']:<34} {failure}", flush=True)
                faults.append(f"{label} {run['plusargs']}: {failure}")
                continue
            passed = status == 0 and re.search(r"^BENCH PASS", log, flags=re.M) is not None
            first = next((line.strip() for line in log.splitlines()
                          if re.search(r"\bERROR\b|\bError\b|BENCH FAIL", line)), "")
            first = first.replace(ROOT + os.sep, "")
            settled = ""
            resets = []
            if delays:
                found = violations_of(violations, log, args.checked)
                annotated = re.findall(args.annotated, log, flags=re.M)
                if found is None:
                    passed = False
                    first = first or "no timing check report"
                else:
                    # Violations in the first two cycles come from the bench's
                    # values at time zero, which reach the flops with the
                    # first edge, before any reset has been sampled. The first
                    # stage of a synchronizer samples another clock's signal,
                    # so its violations are the metastability it is there for.
                    late = [(moment, line) for moment, line in found if moment >= 2 * PERIOD_NS * 1000]
                    crossing = [line for moment, line in late if FIRST_STAGE.search(line)]
                    late = [(moment, line) for moment, line in late if not FIRST_STAGE.search(line)]
                    # A reset asserts at any point of a cycle, as the interface
                    # allows, so the registers that its fall reaches may take it
                    # inside their window in the two cycles after it, and only
                    # the synchronizers' flops may so take a release. Whatever
                    # they take then, the reset overwrites. Each excused line is
                    # listed with its register and edge.
                    changes = [(port, value, float(at)) for port, value, at in re.findall(RESET_CHANGE, log, flags=re.M)]
                    resets = []
                    kept = []
                    for moment, line in late:
                        register, check = register_of(line, [f"{run['top']}.{scope}" for scope in run["scopes"]])
                        edge = excused_by_reset(moment, register, changes, run["reached"])
                        if edge:
                            resets.append(f"{moment / 1000:.3f} ns {register} {check}, {edge}")
                        else:
                            kept.append(line)
                    late = kept
                    with open(os.path.join(run["folder"], "excused.txt"), "w") as handle:
                        handle.write("".join(f"{entry}\n" for entry in resets))
                    settled = f"{len(found) - len(late) - len(crossing) - len(resets)} at start-up"
                    if crossing:
                        settled += f", {len(crossing)} at synchronizers"
                    if resets:
                        settled += f", {len(resets)} excused by a reset edge"
                    if late:
                        passed = False
                        first = f"{len(late)} timing check violations, the first: {late[0]}"
                if len(annotated) < len(run["scopes"]):
                    passed = False
                    first = first or f"SDF annotated in {len(annotated)} of {len(run['scopes'])} scopes"
                if args.interconnect:
                    count, total = explained[(run["level"], run["corner"])]
                    counts = [(int(whole), int(applied)) for whole, applied in re.findall(args.interconnect, log, flags=re.M)]
                    wrong = [f"{whole - applied} of {whole}" for whole, applied in counts
                             if whole != total or whole - applied != count]
                    if len(counts) != len(run["scopes"]) or wrong:
                        passed = False
                        first = first or (f"interconnect delays unapplied: {', '.join(wrong) or 'no count'} "
                                          f"in {len(counts)} scopes, {count} of {total} explained")
            cycles = re.search(r"^(\d+) cycles,", log, flags=re.M)
            figures = f"{cycles.group(1) if cycles else '-':>7} cycles {seconds:7.1f} s"
            if settled:
                figures += f", {settled}"
            print(f"{'pass' if passed else 'fail':<6} {label:<20} {run['plusargs']:<34} {figures}  {first[:160]}",
                  flush=True)
            for entry in resets:
                print(f"       excused {label} {run['plusargs']}: {entry}", flush=True)
            if not passed:
                faults.append(f"{label} {run['plusargs']}: {first or 'no verdict'}")

    levels = " and ".join(args.level)
    corner = " ".join(corners) if delays else "zero delay"
    summary = f"{len(runs)} runs of the extra bench on {levels} in {args.build}, {time.time() - started:.0f} s"
    if faults or not runs:
        print(f"FAIL netlist bench {corner}: {len(faults)} of {len(runs)} runs failed, {summary}")
        return 1
    print(f"PASS netlist bench {corner}: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL netlist bench: {failure}")
        sys.exit(1)
