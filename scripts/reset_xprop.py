#!/usr/bin/env python3
"""Four-state reset check of the top's final netlist: no control output is unknown after reset."""
import argparse
import os
import re
import sys
import time

# keep the shared module's byte code out of the checkout
sys.dont_write_bytecode = True
from scan_shift import (PARTITION, SRAM_MODEL, TOP, ZERO, Failure, level_netlists, read_modules, run_simulator,
                        write_cell_models)

CLOCK_NS = 0.9042
RING_CLOCK_NS = 4.0
# ring_clk starts out of step with clk, as the two are asynchronous
RING_OFFSET_NS = 1.3

# minimum reset lengths of the specification, in cycles of each reset's clock
RESET_CYCLES = 32
RING_RESET_CYCLES = 8

# Outputs are judged from this many cycles of their clock after the release,
# then through the idle run.
SETTLE_CYCLES = 4
IDLE_CYCLES = 2000

TOP_OUTPUTS = {"hword_valid": "clk", "hword_ready": "clk", "llr_out_valid": "clk", "ring_out_valid": "ring_clk"}
PARTITION_OUTPUTS = ("est_done", "seq_credit")


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def write_testbench(path, module, copies):
    missing = [port for port in list(TOP_OUTPUTS) + ["clk", "ring_clk", "rst_n", "ring_rst_n"] if port not in module.ports]
    if missing:
        raise Failure(f"{module.name} has no port {', '.join(missing)}")
    driven = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n"}
    lines = []
    for port in module.ports:
        if module.direction[port] == "input":
            lines.append(f"    .{port}({driven.get(port, ZERO)})")
        else:
            lines.append(f"    .{port}()")
    connections = ",\n".join(lines)

    watched = [(f"dut.{port}", port, clock) for port, clock in TOP_OUTPUTS.items()]
    for copy in copies:
        for port in PARTITION_OUTPUTS:
            watched.append((f"dut.{reference(copy)}.{port}", f"{copy}/{port}", "clk"))
    checks = []
    for index, (signal, label, clock) in enumerate(watched):
        start = "core_start" if clock == "clk" else "ring_start"
        checks.append(f"""  always @(negedge {clock}) begin
    if (!$isunknown({signal})) begin
      if (first_known[{index}] < 0) first_known[{index}] = {clock}_cycle;
    end else if ({start} && {clock}_cycle >= {start}) begin
      unknown[{index}]++;
    end
  end
""")
    reports = "\n".join(f'    $display("output {label} first_known %0d release %0d unknown %0d value %b", '
                        f'first_known[{index}], {"core" if clock == "clk" else "ring"}_start - {SETTLE_CYCLES}, '
                        f'unknown[{index}], {signal});'
                        for index, (signal, label, clock) in enumerate(watched))
    text = f"""`timescale 1ns/1ps
module reset_xprop_tb;

  localparam int WATCHED = {len(watched)};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int clk_cycle = 0;
  int ring_clk_cycle = 0;
  int core_start = 0;
  int ring_start = 0;
  int first_known [WATCHED];
  int unknown [WATCHED];

  {module.name} dut (
{connections}
  );

  always #({CLOCK_NS / 2}) clk = ~clk;
  initial begin
    #({RING_OFFSET_NS});
    forever #({RING_CLOCK_NS / 2}) ring_clk = ~ring_clk;
  end
  always @(posedge clk) clk_cycle++;
  always @(posedge ring_clk) ring_clk_cycle++;

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      first_known[i] = -1;
      unknown[i] = 0;
    end
  end

  // resets, each for its minimum length
  initial begin
    repeat ({RESET_CYCLES}) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_start = clk_cycle + {SETTLE_CYCLES};
  end
  initial begin
    repeat ({RING_RESET_CYCLES}) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_start = ring_clk_cycle + {SETTLE_CYCLES};
  end

{"".join(checks)}
  initial begin
    wait (rst_n && ring_rst_n);
    repeat ({IDLE_CYCLES}) @(posedge clk);
    @(negedge clk);
{reports}
    $display("ran %0d clk and %0d ring_clk cycles", clk_cycle, ring_clk_cycle);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return watched


def check(args):
    started = time.time()
    netlists = level_netlists(args.build, args.top, args.partition)
    work = args.work or os.path.join(args.build, "checks", "reset_xprop")
    os.makedirs(work, exist_ok=True)

    modules = read_modules(netlists)
    modules.update(read_modules([SRAM_MODEL], header_only=True))
    top = modules.get(args.top)
    if top is None:
        raise Failure(f"no module {args.top} in {netlists[0]}")
    copies = [name for cell, name, _ in top.instances if cell == args.partition]
    if len(copies) != 4:
        raise Failure(f"{args.top} holds {len(copies)} copies of {args.partition}, not 4")
    masters = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cell_file = os.path.join(work, "cells.v")
    write_cell_models(masters, cell_file)
    bench = os.path.join(work, "reset_xprop_tb.sv")
    watched = write_testbench(bench, top, copies)
    status, log, seconds = run_simulator(args.simulator, [cell_file, SRAM_MODEL] + netlists + [bench],
                                         "reset_xprop_tb", work, os.path.join(work, "sim.log"), args.timeout)

    rows = {m.group(1): (int(m.group(2)), int(m.group(3)), int(m.group(4)), m.group(5))
            for m in re.finditer(r"^output (\S+) first_known (-?\d+) release (\d+) unknown (\d+) value (\S+)$",
                                 log, flags=re.M)}
    ran = re.search(r"^ran (\d+) clk and (\d+) ring_clk cycles$", log, flags=re.M)
    faults = []
    print(f"{'output':<20} {'clock':<9} {'known after release':>20} {'unknown':>8} {'last':>5}")
    for _, label, clock in watched:
        row = rows.get(label)
        if row is None:
            faults.append(f"no result for {label}")
            continue
        first, release, unknown, value = row
        known = "never" if first < 0 else f"{first - release:+d} cycles"
        if unknown or first < 0 or re.search(r"[xXzZ]", value):
            faults.append(f"{label} is unknown in {unknown} {clock} cycles after the reset has acted, last {value}")
        flag = "  <-" if unknown or first < 0 else ""
        print(f"{label:<20} {clock:<9} {known:>20} {unknown:>8} {value:>5}{flag}")
    if status != 0:
        faults.append(f"the simulator exited with {status} (see {os.path.join(work, 'sim.log')})")
    if ran is None:
        faults.append(f"the simulation did not finish its idle run (see {os.path.join(work, 'sim.log')})")

    figures = (f"{len(watched)} control outputs, rst_n {RESET_CYCLES} clk and ring_rst_n {RING_RESET_CYCLES} "
               f"ring_clk cycles, judged from {SETTLE_CYCLES} cycles after release for {IDLE_CYCLES} idle clk cycles, "
               f"simulation {seconds:.1f} s, total {time.time() - started:.1f} s")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL reset X check: {len(faults)} faults, {figures}")
        return 1
    print(f"PASS reset X check: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default="build", help="build folder")
    parser.add_argument("--partition", default=PARTITION, help="the partition's level")
    parser.add_argument("--top", default=TOP, help="the top's level")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top} to fill in")
    parser.add_argument("--work", help="folder for the bench and the log, by default under the build folder")
    parser.add_argument("--timeout", type=int, default=3600, help="longest simulation in seconds")
    args = parser.parse_args()
    try:
        return check(args)
    except Failure as error:
        print(f"FAIL reset X check: {error}")
        return 1
    except Exception as error:
        print(f"FAIL reset X check: the check broke off ({type(error).__name__}: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
