# Kootenay-CE

Kootenay-CE is the joint multi-layer DMRS channel estimator of an NR handset
modem, in ASAP7 at 1105.92 MHz. It takes PDSCH DMRS type 1, single symbol,
ports 1000 to 1003, on four receive antennas, solves each CDM group's two ports
jointly by regularized least squares over a sliding window of cover pairs, and
gives the MIMO detector one 528-bit H word per cover-pair index. The top level
`kootenay_ce` holds four instances of the hardened partition `ce_antenna` (one
per antenna, eight 256x64 SRAMs each) around a spine with the Gold sequence
generator, the ring node and the readout.

<img src="doc/images/kootenay_ce.png" width="200">

**Status: release 1.0, signed off.** Both levels pass their whole sign-off
(SIGNOFF PASS, recorded in `runs/signoff.csv`), the project's own checks
pass, and flat timing holds every partition budget in all four placed
contexts. See [Release 1.0](#release-10).

## Targets and results

Figures are from the release run, run 6 of [the run table](runs/README.rst):
`make signoff` from a clean checkout of commit 68c39d1, which rebuilt the
layout of run 5 exactly and passed the whole sign-off of both levels and the
project's own checks, unless a row says otherwise. The SRAM's timing and power views are typical only, so figures
that touch the SRAMs are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 904.2 ps | setup slack: partition +22.3 ps, top +46.3 ps (on the partition's views), flat +14.0 ps | sign-off and flat timing, run 6 |
| Hold at FF, both modes, 10 ps uncertainty | >= 0 | partition +8.2 ps, top +11.2 ps, flat +9.1 ps | sign-off and flat timing, run 6 |
| Partition port budgets in all four contexts, func and shift, SS and FF | every budget | 0 misses; least margins 112.0 ps late, 25.1 ps early | flat timing, run 6 |
| Clocks: skew, latency, slew | 30 ps at port registers | partition skew 23.2 ps, port skew 9.1 ps, latency 275 ps; top skew 23.0 ps, port skew 11.2 ps; spine against partitions within 21.0 ps | sign-off and port clocks, run 6 |
| Readout latency, request pin to H word pin | <= 7 cycles | 6, every request | testbench |
| LLR bus latency | exactly 2 cycles | 2, every beat | testbench |
| 273-PRB symbol at one RE every second cycle, streams 24 REs apart, first RE to `hword_ready` | <= 6,800 cycles | 6,682 | testbench workload |
| 819 back-to-back requests | <= 826 cycles | 825 | testbench workload |
| SLVT share | <= 25% of cells | partition 13.1%, top 2.7% | run 6 |
| Partition outline | 3:5, 53% start, die <= 25,500 um2 | 119.9 x 198.7 um (23,833 um2), 60.2% final | run 6 |
| Top die and channels | channels <= 10 um, die <= 128,000 um2 | 276.0 x 425.5 um (117,464 um2), channel 5.568 um | run 6 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.252%; top 1.259% with each partition counted at its own 57.5 mW | sign-off, run 6 |
| Cells | 117,000 placed (estimate of the requirements) | 44,698 partition and 6,230 spine synthesized; 56,564 a partition and 11,792 at the top placed, 238,048 in all | run 6 |
| Mutants | 26 of 30, 14 of 20 control | partition 30 of 30 and 20 of 20, top 28 of 30 and 18 of 20 | sign-off, run 6 |
| Coverage | 90% lines and branches | partition 96.5% and 93.0%, top 97.2% and 94.1% | sign-off, run 6 |

The placed count is twice the requirements' estimate. The partition is built
with one solver for both CDM groups, which the requirements accept at half the
RE rate, and its record gives the size by unit against the two solvers of
the first layout.

## RTL freeze

The RTL is frozen at commit b8a1802, the last change to `rtl/`: the partition
with one solver (`SOLVERS` = 1 in the plan's terms) and the window units'
assertions. From there on an RTL change needs a reason from a report, a
review or a failing test, given in its commit and in a run record. The
earlier freeze at a650436 held the two-solver partition, which stays in the
history only.

## Running

The tools the project needs are on the design machine: the sign-off command
`signoff`, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout. The test command, which CI runs:

    make ci

It runs the function checks of both levels with mutants, the partition's flow
through scan stitching, the equivalence of that netlist with the RTL, the early
sign-off of both levels and the floorplan check, in about 14 minutes.
`make signoff` rebuilds both levels from the RTL to GDS, the ECO stage after
routing included, runs the whole sign-off of the partition and then of the
top, and then the project's own checks (SLVT share, floorplan, scan shift
through every chain, reset from unknown state, flat timing against the
partition budgets, and clocks at the port registers). `make handoff` writes the
views for the chip team into `build/handoff` (see doc/integration.rst), and
`make check-pin-order` compares doc/pin_order.rst with the floorplans' pin
lists. `make cases` regenerates the testbench's cases from the reference
model, `make pictures` the pictures above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | testbench and the cases that the model writes |
| `model/` | bit-exact reference model, case generator and model check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and abstract stages |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, tool check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, integration notes, pin order, budgets, review table, verification plan |
| `runs/` | run table and run records |

## Release 1.0

Release 1.0 is commit 68c39d1. `make signoff THREADS=8` from a clean checkout
of it gave SIGNOFF PASS for `ce_antenna` (29 checks) and `kootenay_ce` (30
checks, `levels` and `goals` among them) and passed every own check, and
`signoff run signoff/NAME.toml --release` passed at both levels on that
layout ([record](runs/2026-12-23-release-1.0.rst)). The figures are those of
the table above: setup +22.3 ps (partition), +46.3 ps (top) and +14.0 ps
flat, hold +8.2, +11.2 and +9.1 ps, 0 budget misses, drops of 0.252% and
1.259%, 6,682 cycles a symbol, and readout and LLR latencies of 6 and 2
cycles. What stays open is listed below. `make handoff` writes the views
that go to the chip team.

## Open items

- Four mutants of the top survive, each shown to be invisible at the top's
  pins under legal input (doc/verification.rst gives the reason for each).
  The score meets the limit.
- The sign-off tool times the top on the partition's Liberty views, and the
  flat run across both levels is the project's own check (`make flat-timing`).
- The SRAM has a typical timing view and no layout, so the partition's paths
  through it, its power and both drops are estimates.
