#!/usr/bin/env python3
"""Registers whose next state differs between the frozen and the patched netlist.

eqcheck compares the two synthesized netlists register by register, with
scan held off. Registers that only the patched netlist has are cut: their
outputs become inputs of both designs, so every other register is still
compared. The registers that differ are written one a line, in the
database's form of the name, and the check fails on any verdict other than
'equivalent' or a complete list of differences. With --require-equal it also
fails unless the two netlists pair every register and none differs.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv_job import libraries  # noqa: E402

REGISTER = re.compile(r"^\s+((?:DFF|SDF|ICG|DLL|DHL)\w*)\s+\\(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def registers(text):
    found = {}
    for match in REGISTER.finditer(text):
        found[match.group(2)] = (match.group(1), dict(PIN.findall(match.group(3))))
    return found


def add_inputs(text, top, names, assigns):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eco_compare: module {top} not found")
    text = text[:header.end(1)] + ", " + ", ".join(names) + text[header.end(1):]
    end = text.index(");", header.start()) + 2
    text = text[:end] + "\n" + "".join(f"  input {name};\n" for name in names) + text[end:]
    tail = text.rindex("endmodule")
    return text[:tail] + "".join(assigns) + text[tail:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--files", required=True, help="file with one RTL source a line, for the black boxes' ports")
    parser.add_argument("--include", action="append", default=[], help="folder of include files")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--work", required=True, help="folder for the check, no symbolic link on its path")
    parser.add_argument("--out", required=True, help="list of the registers that differ")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held constant")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--require-equal", action="store_true",
                        help="fail on any register that differs, is new or is gone")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    with open(args.frozen) as stream:
        frozen = stream.read()
    with open(args.patched) as stream:
        patched = stream.read()

    # cut the patched netlist's new registers
    old = registers(frozen)
    new = registers(patched)
    keys = {re.sub(r"\$_\w+_$", "", name) for name in old}
    gone = sorted(keys - {re.sub(r"\$_\w+_$", "", name) for name in new})
    cuts = []
    assigns = []
    for name, (cell, pins) in sorted(new.items()):
        if re.sub(r"\$_\w+_$", "", name) in keys:
            continue
        output = pins.get("QN") or pins.get("Q")
        if not output:
            sys.exit(f"eco_compare: new register {name} has no output")
        instance = re.search(rf"^\s+{re.escape(cell)}\s+\\{re.escape(name)}\s*\(.*?\);\n", patched, re.M | re.S)
        patched = patched[:instance.start()] + patched[instance.end():]
        cut = f"eco_cut_{len(cuts)}"
        cuts.append(cut)
        assigns.append(f"  assign {output} = {cut};\n")
    if cuts:
        patched = add_inputs(patched, args.top, cuts, assigns)
        frozen = add_inputs(frozen, args.top, cuts, [])
    with open(os.path.join(inputs, "frozen.v"), "w") as stream:
        stream.write(frozen)
    with open(os.path.join(inputs, "patched.v"), "w") as stream:
        stream.write(patched)

    # The black boxes' ports come from the RTL, as the reference writer gives them.
    with open(args.files) as stream:
        sources = [line.strip() for line in stream if line.strip()]
    command = ["gatesyn", "ref", "--threads", str(args.threads), "--top", args.top,
               "-o", os.path.join(work, "boxes", "ref.v")]
    for lib in libraries():
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for folder in args.include:
        command += ["-I", folder]
    os.makedirs(os.path.join(work, "boxes"))
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    shutil.copy(os.path.join(work, "boxes", "ref.v.boxes"), os.path.join(inputs, "boxes.v"))

    holds = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.hold))
    job = [
        "input_paths:",
        "  - ['in/frozen.v', 'in/boxes.v']",
        "  - ['in/patched.v', 'in/boxes.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries()) + "]",
        "registers: paired",
        "clock: [" + ", ".join(args.clock) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if holds:
        job.append("constants: {" + holds + "}")
    if len(args.clock) > 1:
        # glitches and crossings are left to the crossing check of sign-off
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, "run.log")) as log:
        verdicts = [line.strip() for line in log if "Verdict" in line]
    print(verdicts[-1] if verdicts else f"eco_compare: no verdict in {work}/run.log")
    report_path = os.path.join(work, "report.json")
    if status not in (0, 1) or not os.path.exists(report_path):
        sys.exit(f"eco_compare: the compare gave no answer (exit {status}), see {work}/run.log")
    with open(report_path) as stream:
        report = json.load(stream)
    differing = []
    if status == 1:
        comparison = report["comparison"]
        diagnosis = report["diagnosis"]
        if comparison.get("differences_truncated") or diagnosis.get("undecided"):
            sys.exit("eco_compare: the list of differences is not complete")
        for item in comparison["differences"]:
            point = item["candidate"]
            register, _, pin = point.rpartition(":")
            if pin != "data" or register not in new:
                sys.exit(f"eco_compare: a difference that is not a register's next state: {point}")
            differing.append(register)
    with open(args.out, "w") as stream:
        for register in sorted(set(differing)):
            stream.write(register.replace("[", "\\[").replace("]", "\\]") + "\n")
    print(f"eco_compare: {len(set(differing))} registers differ, {len(cuts)} new registers cut, "
          f"{comparison_count(report)} points compared")
    if args.require_equal:
        summary = (f"{len(set(differing))} differ, {len(cuts)} new and {len(gone)} gone of {len(old)} registers "
                   f"against {args.frozen}")
        if differing or cuts or gone or status != 0:
            for name in gone:
                print(f"  gone: {name}")
            sys.exit(f"FAIL register equivalence: {summary}")
        print(f"PASS register equivalence: {summary}")


def comparison_count(report):
    return report.get("comparison", {}).get("compare_points_compared", 0)


if __name__ == "__main__":
    main()
