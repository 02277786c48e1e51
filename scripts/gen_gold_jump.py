#!/usr/bin/env python3
"""Print the Gold sequence jump constants of rtl/ce_gold_gen.v, or check them.

The x1 and x2 registers of TS 38.211 section 5.2.1 are advanced N_C = 1600
steps. x1 starts from a fixed state, so its jumped state is a constant. x2
starts from c_init, so its jumped state is a 31x31 GF(2) matrix times c_init.
Row i of the matrix says which bits of c_init make up x2(1600 + i).

    gen_gold_jump.py                    print the Verilog table
    gen_gold_jump.py --check FILE       exit 1 unless FILE holds exactly that table
"""

import argparse
import random
import sys

LENGTH = 31
JUMP = 1600


def step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (LENGTH - 1))


def advance(state, taps, count):
    for _ in range(count):
        state = step(state, taps)
    return state


X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def x2_rows():
    # column j is the jumped image of c_init bit j alone
    columns = [advance(1 << j, X2_TAPS, JUMP) for j in range(LENGTH)]
    rows = []
    for i in range(LENGTH):
        row = 0
        for j in range(LENGTH):
            row |= ((columns[j] >> i) & 1) << j
        rows.append(row)
    return rows


def parity(value):
    return bin(value).count("1") & 1


def gold_reference(c_init, count):
    """c(n) for n < count, straight from the definition."""
    total = JUMP + count + LENGTH
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for n in range(LENGTH):
        x2[n] = (c_init >> n) & 1
    for n in range(total - LENGTH):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + JUMP] + x2[n + JUMP]) % 2 for n in range(count)]


def self_test(x1_jump, rows):
    generator = random.Random(1)
    for c_init in [0, 1, 0x7FFFFFFF] + [generator.getrandbits(31) for _ in range(8)]:
        x2 = 0
        for i, row in enumerate(rows):
            x2 |= parity(row & c_init) << i
        x1 = x1_jump
        produced = []
        for _ in range(64):
            produced.append((x1 ^ x2) & 1)
            x1 = step(x1, X1_TAPS)
            x2 = step(x2, X2_TAPS)
        if produced != gold_reference(c_init, 64):
            raise SystemExit(f"jump table disagrees with TS 38.211 for c_init {c_init:#x}")


def table():
    x1_jump = advance(1, X1_TAPS, JUMP)
    rows = x2_rows()
    self_test(x1_jump, rows)
    lines = [f"  localparam [30:0] X1_JUMP = 31'h{x1_jump:08x};", ""]
    lines.append("  localparam [31*31-1:0] X2_JUMP = {")
    for i in reversed(range(LENGTH)):
        separator = "," if i else ""
        lines.append(f"    31'h{rows[i]:08x}{separator}")
    lines.append("  };")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="FILE")
    arguments = parser.parse_args()
    lines = table()
    if arguments.check is None:
        print("\n".join(lines))
        return 0
    with open(arguments.check, encoding="utf-8") as handle:
        text = handle.read()
    if "\n".join(lines) not in text:
        print(f"{arguments.check}: jump table differs from gen_gold_jump.py", file=sys.stderr)
        return 1
    print(f"{arguments.check}: jump table matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
