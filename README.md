# Kootenay-CE

Kootenay-CE is the joint multi-layer DMRS channel estimator of an NR handset
modem, in ASAP7 at 1105.92 MHz. It takes PDSCH DMRS type 1, single symbol,
ports 1000 to 1003, on four receive antennas, solves each CDM group's two ports
jointly by regularized least squares over a sliding window of cover pairs, and
gives the MIMO detector one 528-bit H word per cover-pair index. The top level
`kootenay_ce` holds four instances of the hardened partition `ce_antenna` (one
per antenna, eight 256x64 SRAMs each) around a spine with the Gold sequence
generator, the ring node and the readout.

<img src="doc/images/kootenay_ce.png" width="200"> <img src="doc/images/ce_antenna.png" width="120">

**Status: not signed off.** Both levels reach GDS; the open items are listed in
`signoff/pending` and under [Open items](#open-items).

## Targets and results

Figures are from the last whole sign-off runs of both levels on the layout of
run 4 of [the run table](runs/README.rst) (commit 39be836), unless a row says
otherwise. The SRAM's timing and power views are typical only, so figures
that touch the SRAMs are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 904.2 ps | setup slack: partition +20.6 ps, top +19.4 ps (top timed on the partition's views) | sign-off, run 4 |
| Hold at FF, both modes, 10 ps uncertainty | >= 0 | partition +15.3 ps, top +13.0 ps | sign-off, run 4 |
| Partition clock: skew, latency, slew | 5% or 30 ps at port registers | skew 22.7 ps, port skew 8.6 ps, latency 254 ps, slew 22.7 ps | partition sign-off, run 4 |
| Readout latency, request pin to H word pin | <= 7 cycles | 6, every request | testbench |
| LLR bus latency | exactly 2 cycles | 2, every beat | testbench |
| 273-PRB symbol, first RE to `hword_ready` | <= 3,400 cycles | 3,342 | testbench workload |
| 819 back-to-back requests | <= 826 cycles | 825 | testbench workload |
| SLVT share | <= 25% of cells | partition 16.9%, top 5.8% | run 4 |
| Partition outline | 3:5, 53% start | 129.3 x 214.4 um (1.658), 60.2% final | run 4 |
| Top die and channels | channels <= 10 um | 294.8 x 457.4 um, channel 6.0 um, pitch 41 M6 strap pitches | run 4 |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.31%; top 1.46% (VDD) and 1.49% (VSS) with each partition at 66.3 mW and the bump feeds, from a configuration outside the repository (the committed one counts the partitions only once their run passes, and reads 0.73% until then) | sign-off, run 4 |
| Cells | 52,000 partition, 26,000 spine (planned ceilings; 1.5 times in synthesis) | 59,946 partition and 6,093 spine synthesized; 73,392 partition cells placed | run 4 |
| Mutants | 26 of 30, 14 of 20 control | partition 27 of 30 and 19 of 20, top 29 of 30 | dc38205, CI |
| Coverage | 90% lines and branches | pass at both levels | sign-off, run 4 |

## RTL freeze

The RTL is frozen at commit a650436, the last change to `rtl/`. From there on
an RTL change needs a reason from a report, a review or a failing test, given
in its commit and in a run record.

## Running

The tools the project needs are on the design machine: the sign-off command
`signoff`, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout. The test command, which CI runs:

    make ci

It runs the function checks of both levels with mutants, the partition's flow
through scan stitching, the equivalence of that netlist with the RTL, the early
sign-off of both levels and the floorplan check, in about 14 minutes.
`make signoff` rebuilds both levels from the RTL to GDS and the hand-off views,
runs the whole sign-off of the partition and then of the top, and then the
project's own checks (SLVT share, floorplan, scan shift through every chain,
reset from unknown state, flat timing against the partition budgets, and
clocks at the port registers). `make cases` regenerates the testbench's cases
from the reference model, `make pictures` the pictures above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | testbench and the cases that the model writes |
| `model/` | bit-exact reference model, case generator and model check |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and abstract stages |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, budgets, review table, verification plan |
| `runs/` | run table and run records |

## Open items

- Sign-off verdicts: the partition's whole run passes every check but
  `record`, since `runs/signoff.csv` has not been written by a recording run
  yet. The top's second whole run passed every check that had finished
  (DRC and mutants had not) but cannot pass `levels` and `record` until the
  partition's run records its row. Neither level is signed off.
- Flat timing of run 4 meets setup (+17.2 ps) and hold (+13.5 ps) across both
  levels, but seven partition input buses reach their pins up to 9.1 ps before
  the 20 ps early edge of their budget at FF, and the scan inputs cannot meet
  their shift window: chains 0 to 31 run from the top's pins straight into the
  partitions and the partition's window equals the top's (see
  doc/budgets.rst). Scan shift through every chain, the reset check from
  unknown state and the port clocks (within 10.5 ps of the mean arrival, flat)
  pass on run 4.
- The partition is 2.3 times its planned size of 26,000 cells; the record of
  the first synthesis gives the breakdown and the change of solver that
  brought it under its limit.
