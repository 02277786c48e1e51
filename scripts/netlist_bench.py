#!/usr/bin/env python3
"""Runs of a sign-off configuration's extra bench on a level's final netlists.

The sign-off command runs the extra bench on the RTL only. This runs each of
its runs on the top's and the partition's final netlists, with the kit's cell
models, and prints one line a run. Each run must end as the caller expects:
pass, or fail (to show a run that catches a fault of an older release).
"""
import argparse
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import (PARTITION, TOP, Failure, SRAM_MODEL, read_modules, level_netlists,  # noqa: E402
                        write_cell_models, run_simulator)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("build", help="build folder with the top's and the partition's final netlists")
    parser.add_argument("--config", required=True, help="sign-off configuration whose extra bench runs")
    parser.add_argument("--partition", default=PARTITION, help="the partition's level")
    parser.add_argument("--top", default=TOP, help="the top's level")
    parser.add_argument("--bench-root", default=".", help="folder that the bench files are named from")
    parser.add_argument("--simulator", required=True, help="simulator command, with {files} and {top} to fill in")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--expect", action="append", default=[],
                        help="NAME=pass|fail, with runs named as sign-off names them (test=stalls,seed=2); "
                             "every other run must pass")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    benches = config.get("extra_bench", [])
    if not benches:
        raise Failure(f"{args.config} has no extra bench")
    expected = dict(item.rsplit("=", 1) for item in args.expect)

    netlists = level_netlists(args.build, args.top, args.partition)
    os.makedirs(args.work, exist_ok=True)
    modules = read_modules(netlists)
    modules.update(read_modules([SRAM_MODEL], header_only=True))
    masters = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cell_file = os.path.join(args.work, "cells.v")
    write_cell_models(masters, cell_file)
    cases = os.path.join(ROOT, "tests", "extra")

    faults = []
    runs = 0
    for bench in benches:
        files = [os.path.join(args.bench_root, name) for name in bench["files"]]
        for plusargs in bench["plusargs"]:
            runs += 1
            name = plusargs.replace("+", "").replace(" ", ",")
            want = expected.pop(name, "pass")
            command = f"{args.simulator} {plusargs} +cases={cases} +period_ns=0.9042"
            status, log, seconds = run_simulator(command, [cell_file, SRAM_MODEL] + netlists + files, bench["top"],
                                                 args.work, os.path.join(args.work, f"{name}.log"), args.timeout)
            passed = status == 0 and re.search(r"^BENCH PASS", log, flags=re.M) is not None
            failed = re.search(r"BENCH FAIL", log) is not None
            first = next((line.strip() for line in log.splitlines() if "ERROR" in line or "Error" in line), "")
            first = first.replace(ROOT + os.sep, "")
            got = "pass" if passed else "fail" if failed else "no verdict"
            print(f"{got:<10} {plusargs:<48} {seconds:5.1f} s  {first[:140]}")
            if got != want:
                faults.append(f"{plusargs}: {got}, where it must {want}")
    if expected:
        faults.append(f"runs named but not in the configuration: {', '.join(expected)}")
    summary = f"{runs} runs of the extra bench on {args.build}, {time.time() - started:.0f} s"
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL netlist bench: {summary}")
        return 1
    print(f"PASS netlist bench: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL netlist bench: {failure}")
        sys.exit(1)
