#!/usr/bin/env python3
"""Prepare an equivalence check of a netlist against the RTL."""
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def libraries():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{NLDM}/asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"equiv_job: no {family} {vt} library in {NLDM}")
            files.append(found[0])
    files.append(f"{NLDM}/fakeram_256x64.lib")
    return files


def drop_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"equiv_job: module {top} not found in the netlist")
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"equiv_job: ports {ports} are not all in the header of {top}")
    text = text[:start.end()] + ", ".join(kept) + text[end:]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def add_inputs(text, top, ports):
    """Give the top module of the reference inputs that nothing in it reads."""
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"equiv_job: module {top} not found in the reference")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    for port in ports:
        if port in names:
            sys.exit(f"equiv_job: {port} is already a port of {top} in the reference")
    declarations = "".join(f"\n  input {port};" for port in ports)
    return text[:end] + "".join(f", {port}" for port in ports) + ");" + declarations + text[end + 2:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="the synthesis stages folder, taken as hints")
    parser.add_argument("--files", required=True, help="file with one RTL source a line")
    parser.add_argument("--work", required=True, help="folder for the check, no symbolic link on its path")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="NAME=LEVEL of an active reset")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of an input held constant")
    parser.add_argument("--remove-port", action="append", default=[], help="output that scan rewires")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--include", action="append", default=[], help="folder of include files")
    parser.add_argument("--add-input", action="append", default=[],
                        help="input of the netlist that the reference lacks; held by --hold")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="library clock gates stand for the enables of their flip-flops")
    parser.add_argument("--exact-x", action="store_true",
                        help="the netlist must agree whatever an x of the reference holds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference from the RTL
    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip()]
    libs = libraries()
    command = ["gatesyn", "ref", "--threads", str(args.threads), "--top", args.top,
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for folder in args.include:
        command += ["-I", folder]
    for port in args.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)

    # inputs that only the netlist has, held at a constant
    if args.add_input:
        held = {pair.split("=")[0] for pair in args.hold}
        if not set(args.add_input) <= held:
            sys.exit("equiv_job: an added input must also be held")
        reference = os.path.join(inputs, "ref.v")
        with open(reference) as handle:
            text = add_inputs(handle.read(), args.top, args.add_input)
        with open(reference, "w") as handle:
            handle.write(text)

    # candidate without the rewired outputs
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = drop_outputs(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    if args.stages:
        shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # The reference may hold x (undriven or open values); those then match any value.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = bool(kinds & {"x", "undriven", "full_case", "parallel_case"}) and not args.exact_x

    def mapping(pairs):
        items = [f"{name}: {value}" for name, value in (pair.split("=") for pair in pairs)]
        return "{" + ", ".join(items) + "}"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.stages:
        job.append("hints: ['in/stages']")
    if args.reset:
        job.append(f"reset: {mapping(args.reset)}")
    if args.hold:
        job.append(f"constants: {mapping(args.hold)}")
    if args.gates_as_enables:
        job.append("clock_gates: as_enables")
    if len(args.clock) > 1:
        # glitches and crossings are left to the crossing check of sign-off
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
