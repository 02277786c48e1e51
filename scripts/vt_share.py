#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, held to the specification's 25%."""
import argparse
import re
import sys

LIMIT = 0.25

# ASAP7 cell names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT).
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam"}


def verilog_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        if match.group(1) not in VERILOG_KEYWORDS:
            yield match.group(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        sys.exit("vt_share: the DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_share: the DEF declares {section.group(1)} components but lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a gate-level Verilog netlist or a placed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest allowed SLVT share")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"vt_share: {error}")

    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M) is not None
    masters = def_masters(text) if is_def else list(verilog_masters(text))

    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    other = 0
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[flavour.group(1)] += 1
        else:
            other += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"vt_share: no ASAP7 cells found in {args.design}")

    share = counts["SL"] / cells
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        print(f"{label:<8} {counts[name]:>8} {100.0 * counts[name] / cells:>6.1f}%")
    print(f"{'total':<8} {cells:>8}   ({other} macros and other cells not counted)")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}: SLVT share {100.0 * share:.1f}% of {cells} cells, limit {100.0 * args.limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
