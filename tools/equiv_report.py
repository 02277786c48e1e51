#!/usr/bin/env python3
"""What a passed equivalence job compared, from its report; fails unless every point was decided."""
import json
import os
import re
import sys

GATE = re.compile(r"^\s*ICG\w*\s+\S+\s*\(", re.M)


def gates(path):
    with open(path) as handle:
        return len(GATE.findall(handle.read()))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_report.py JOB_FOLDER")
    folder = sys.argv[1]
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
        comparison = report["comparison"]
        counted = report["counted"]
        stores = counted["stores"]
        seconds = report["resources"]["wall_s"]
        reference = gates(os.path.join(folder, "in/ref.v"))
        netlist = gates(os.path.join(folder, "in/net.v"))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL equivalence: no readable report in {folder}: {error}")
        return 1

    compared = comparison["compare_points_compared"]
    points = comparison["compare_points_comparable"]
    settled = (report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0
               and comparison.get("sat_result") == "UNSAT" and comparison.get("differences_found") == 0
               and compared == points and points > 0)
    word = "proved" if settled else "FAIL equivalence, not all decided"
    print(f"{word}: {compared} of {points} points ({counted['outputs_compared']} outputs, "
          f"{counted['box_pins_compared']} box pins), flip-flops {stores[0] - reference} and "
          f"{stores[1] - netlist}, clock gates {reference} and {netlist}, {seconds:.1f} s")
    return 0 if settled else 1


if __name__ == "__main__":
    sys.exit(main())
