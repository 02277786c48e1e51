#!/usr/bin/env python3
"""Latency of a fast RE to the partitions' est_status bit 1, on final netlists.

The extra bench's arrival run drives the top's final netlist with an RE above
the legal rate in every cycle from 6 before a symbol start to 1 after it. A
wrapper around the bench watches the pins: each RE that comes in the cycle
after a taken RE of its stream, the symbol starts, and bit 1 of the
partition's est_status. For each fast RE it prints the arrival cycle against
the next start, the cycle in which bit 1 rises at the partition's pin, and the
cycle from which the partition holds bits 0 and 1 low for the new symbol.
"""
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (Failure, SRAM_MODEL, read_modules, level_netlists, write_cell_models,  # noqa: E402
                        run_simulator)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "kootenay_ce"
PARTITION = "ce_antenna"
BENCH_TOP = "kootenay_ce_extra_tb"
COPIES = 4

WRAPPER = """`timescale 1ns/1ps
module status_latency_tb;
  kootenay_ce_extra_tb bench ();

  int cycle = 0;
  logic [3:0] taken = '0;
  logic [3:0] status_bit = '0;
  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.fft_sym_start) begin
      $display("start %0d", cycle);
    end
    for (int a = 0; a < 4; a++) begin
      // an RE in the cycle after a taken RE breaks the rate and is not taken
      if (bench.fft_valid[a] && taken[a]) begin
        $display("fast %0d antenna %0d", cycle, a);
      end
      taken[a] <= bench.fft_valid[a] && !taken[a];
    end
{watch}
  end
endmodule
"""

WATCH = """    if (bench.dut.{copy}.est_status[1] !== status_bit[{index}]) begin
      $display("bit1 %0d antenna {index} %b", cycle, bench.dut.{copy}.est_status[1]);
    end
    status_bit[{index}] <= bench.dut.{copy}.est_status[1];
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="build folder with the top's and the partition's final netlists")
    parser.add_argument("--bench", required=True, help="the extra bench with the arrival run")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top} to fill in")
    parser.add_argument("--work", required=True, help="folder for the wrapper and the log")
    parser.add_argument("--bench-result", choices=["pass", "fail"], required=True,
                        help="what the bench must give: the frozen release fails the arrival run, the ECO passes it")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()

    netlists = level_netlists(args.build, TOP)
    os.makedirs(args.work, exist_ok=True)
    modules = read_modules(netlists)
    modules.update(read_modules([SRAM_MODEL], header_only=True))
    top = modules[TOP]
    copies = sorted(name for cell, name, _ in top.instances if cell == PARTITION)
    if len(copies) != COPIES:
        raise Failure(f"{TOP} holds {len(copies)} copies of {PARTITION}, not {COPIES}")
    masters = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cell_file = os.path.join(args.work, "cells.v")
    write_cell_models(masters, cell_file)
    watch = "".join(WATCH.format(copy=copy, index=index) for index, copy in enumerate(copies))
    wrapper = os.path.join(args.work, "status_latency_tb.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER.format(watch=watch))

    cases = os.path.join(ROOT, "tests", "extra")
    command = f"{args.simulator} +test=arrival +seed=13 +cases={cases} +period_ns=0.9042"
    status, log, seconds = run_simulator(command, [cell_file, SRAM_MODEL] + netlists + [args.bench, wrapper],
                                         "status_latency_tb", args.work, os.path.join(args.work, "sim.log"),
                                         args.timeout)

    starts = [int(value) for value in re.findall(r"^start (\d+)$", log, flags=re.M)]
    fast = [(int(c), int(a)) for c, a in re.findall(r"^fast (\d+) antenna (\d+)$", log, flags=re.M)]
    edges = [(int(c), int(a), v) for c, a, v in re.findall(r"^bit1 (\d+) antenna (\d+) (\S)$", log, flags=re.M)]
    faults = []
    if not fast or not starts:
        faults.append(f"the run showed {len(fast)} fast REs and {len(starts)} starts (see {args.work}/sim.log)")
    print(f"{'fast RE':>8} {'antenna':>8} {'t':>4} {'bit 1 rises':>12} {'latency':>8} {'bit 1 falls':>12}")
    latencies = set()
    for cycle, antenna in fast:
        following = [start for start in starts if start >= cycle - 1]
        start = following[0] if following else None
        # a flag counts for the closing symbol only until the partition blanks it
        limit = start + 6 if start is not None else cycle + 12
        rise = next((c for c, a, v in edges if a == antenna and v == "1" and cycle < c < limit), None)
        fall = next((c for c, a, v in edges if a == antenna and v == "0" and rise is not None and c > rise), None)
        t = "-" if start is None else f"{cycle - start:+d}"
        if rise is not None:
            latencies.add(rise - cycle)
        print(f"{cycle:>8} {antenna:>8} {t:>4} {rise if rise is not None else '-':>12} "
              f"{rise - cycle if rise is not None else '-':>8} "
              f"{'-' if fall is None or start is None else f'{fall - start:+d}':>12}")
    passed = status == 0 and re.search(r"^BENCH PASS", log, flags=re.M) is not None
    failed = re.search(r"BENCH FAIL", log) is not None
    if not passed and not failed:
        faults.append(f"the bench did not finish (see {args.work}/sim.log)")
    elif passed != (args.bench_result == "pass"):
        faults.append(f"the bench {'passed' if passed else 'failed'}, where it must {args.bench_result}")
    summary = (f"{len(fast)} fast REs, latency to est_status bit 1 {sorted(latencies)} cycles, "
               f"bench {'passed' if passed else 'failed'}, simulation {seconds:.1f} s, "
               f"total {time.time() - started:.1f} s")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL status latency: {summary}")
        return 1
    print(f"PASS status latency: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL status latency: {failure}")
        sys.exit(1)
