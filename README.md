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

**Status: release 1.6, signed off.** Release 1.6 mends the readout: a
symbol whose completion falls on the edge that samples the next
`fft_sym_start` is no longer counted in the status while `hword_ready` stays
low for it. The partition is that of releases 1.4 and 1.5, byte for byte.
The top is laid out anew from the mended RTL, and its functional constraints
now hold the reset assertion's bounds that release 1.5 met with a metal-only
fix, so its own layout meets them. Both levels pass their whole sign-off
(SIGNOFF PASS, recorded in `runs/signoff.csv`) from one `make signoff`, the
project's own checks pass, the extra bench passes on the final netlists with
the layout's delays at SS and FF, now judged by a check that excuses a
violation near a reset edge only where that edge can cause it. See
[Release 1.6](#release-16).

Beside it, the [full-rate derivative](#full-rate-derivative) (`kootenay_ce_fr`,
two solvers in each partition, one RE a cycle on every stream) takes the
same readout fix, with its top laid out anew; both its levels give SIGNOFF
PASS, and it is not yet released.

## Targets and results

Figures of 1.6 are from run 30, the sign-off of its layout with the record
rows written; its partition is that of 1.4 and 1.5. Figures of 1.5 are from run 24, which built the fixed top on a copy of the
1.4 build, and from its release run (run 25, `make signoff` from a clean
checkout); its partition is that of 1.4. Figures of 1.4 are from its release
run (run 22 of [the run table](runs/README.rst), `make signoff` from a clean
checkout, which rebuilt the layout of run 20 exactly). Figures of 1.3 are from its release run (run
19, commit 5e9fc15), whose partition is that of 1.2. Figures of 1.2 are from
its release run (run 16, commit 40c6812), those of 1.1 from its release run
(run 10, commit 80d4c3d) and those of 1.0 from its release run (run 6,
commit 68c39d1). The SRAM's timing and power views are typical only, so
figures that touch the SRAMs are estimates, the power figures among them.

| Target | Limit | 1.6 (run 30) | 1.5 (runs 24, 25) | 1.4 (run 22) | 1.3 (run 19) | 1.2 (run 16) | 1.1 (run 10) | 1.0 (run 6) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 904.2 ps | partition as 1.4; top +37.4 ps with the reset bounds; flat +14.5 ps | partition as 1.4; top +30.3 ps with the reset bounds, whose one-period bound now reaches `u_readout.flags_q`; flat +14.5 ps | setup slack: partition +22.6 ps, top +50.1 ps, flat +14.5 ps | +19.5 ps (partition of 1.2), top +41.1 ps, flat +14.0 ps | setup slack: partition +19.5 ps, top +41.2 ps, flat +14.0 ps | +19.3, +44.6, +12.6 ps | +22.3, +46.3, +14.0 ps | sign-off and flat timing |
| Hold at FF, both modes, 10 ps uncertainty | >= 0 | partition as 1.4; top +9.9 ps, flat +10.6 ps | partition as 1.4; top +8.0 ps, flat +10.0 ps | partition +10.5 ps, top +8.0 ps, flat +10.0 ps | +7.0, +6.3, +6.2 ps | partition +7.0 ps, top +6.3 ps, flat +6.2 ps | +8.2, +9.8, +8.5 ps | +8.2, +11.2, +9.1 ps | sign-off and flat timing |
| Partition port budgets in all four contexts, func and shift, SS and FF | every budget | 0 misses; least margins 113.2 ps late, 16.9 ps early | 0 misses; least margins 101.4 ps late, 23.6 ps early | 0 misses; least margins 102.3 ps late, 23.6 ps early | 0 misses; 120.8 ps late, 21.5 ps early | 0 misses; least margins 125.6 ps late, 21.5 ps early | 0 misses; 102.0 and 31.6 ps | 0 misses; 112.0 and 25.1 ps | flat timing |
| Clocks: skew, latency | 30 ps at port registers | partition as 1.4; top skew 19.5 ps, port skew 12.2 ps; spine against partitions within 15.5 ps | tree of 1.4; top skew 18.9 ps, port skew 9.1 ps; spine against partitions within 10.8 ps | partition skew 22.1 ps, port skew 11.0 ps, latency 253 ps; top skew 18.9 ps, port skew 9.1 ps; spine against partitions within 10.8 ps | partition as 1.2; top skew 16.9 ps, port skew 8.7 ps; within 10.9 ps | partition skew 31.8 ps, port skew 17.1 ps, latency 258 ps; top skew 16.9 ps, port skew 8.8 ps; spine against partitions within 10.9 ps | partition 28.6, 12.5, 233 ps; top 12.5, 7.4 ps; 25.2 ps | partition 23.2, 9.1, 275 ps; top 23.0, 11.2 ps; 21.0 ps | sign-off and port clocks |
| Readout latency, request pin to H word pin | <= 7 cycles | 6, every request | 6, every request | 6, every request | 6, every request | 6, every request | 6 | 6 | testbench |
| LLR bus latency | exactly 2 cycles | 2, every beat | 2, every beat | 2, every beat | 2, every beat | 2, every beat | 2 | 2 | testbench |
| 273-PRB symbol at one RE every second cycle, streams 24 REs apart, first RE to `hword_ready` | <= 6,800 cycles | 6,682 | 6,682 | 6,682 | 6,682 | 6,682 | 6,682 | 6,682 | testbench workload |
| 819 back-to-back requests | <= 826 cycles | 825 | 825 | 825 | 825 | 825 | 825 | 825 | testbench workload |
| SLVT share | <= 25% of cells | partition 16.5%, top 3.1% | partition 16.5%, top 3.0% | partition 16.5%, top 3.0% | partition 17.4%, top 4.5% | partition 17.4%, top 4.4% | 17.1%, 4.9% | 13.1%, 2.7% | own check |
| Partition outline | 3:5, 53% start, die <= 25,500 um2 | that of 1.2 | that of 1.2 | that of 1.2 | that of 1.2 | 119.2 x 197.6 um (23,565 um2), kept from 1.1 | 119.2 x 197.6 um (23,565 um2) | 119.9 x 198.7 um (23,833 um2) | floorplan |
| Top die and channels | channels <= 10 um, die <= 128,000 um2 | that of 1.2 | that of 1.2 | that of 1.2 | that of 1.2 | 274.6 x 424.4 um (116,570 um2), channel 6.648 um | the same | 276.0 x 425.5 um (117,464 um2), 5.568 um | floorplan check |
| Static IR drop | 0.5% partition, 2.0% top | partition 0.211%; top 0.735% | partition 0.211%; top 0.779% | partition 0.211%; top 0.779% | partition 0.162%; top 0.727% | partition 0.162%; top 0.727% | 0.232%, 1.325% | 0.252%, 1.259% | sign-off |
| Power on the workload, TT, partition | <= 36.0 mW (1.2) | 33.27 mW (partition of 1.4) | 33.27 mW (partition of 1.4) | 33.27 mW (SRAMs 18.31, clock 2.59, flops 5.21) | 32.87 mW (partition of 1.2) | 32.87 mW (SRAMs 18.31, clock 2.27, flops 5.12) | 57.41 mW (40.86, 3.02, 6.32) | 57.51 mW (40.9, 3.1) | sign-off goal |
| Power on the workload, TT, top (four partitions and the spine) | <= 150 mW (1.2) | 139.15 mW, spine 6.07 mW | 139.18 mW, spine 6.10 mW | 139.18 mW, spine 6.10 mW | 137.08 mW, spine 5.59 mW | 137.03 mW, spine 5.54 mW | 235.30 mW, spine 5.67 mW | 235.7 mW, spine 5.69 mW | sign-off goal |
| Mutants | 26 of 30, 14 of 20 control | partition as 1.4, top 28 of 30 and 17 of 20 | partition as 1.4, top 28 of 30 and 17 of 20 | partition 30 of 30 and 20 of 20, top 28 of 30 and 17 of 20 | partition as 1.2, top 28 of 30 and 17 of 20 | partition 30 of 30 and 20 of 20, top 28 of 30 and 17 of 20 | 30, 20; 28, 18 | the same | sign-off |
| Coverage | 90% lines and branches | partition 96.6% and 92.6%, top 97.3% and 93.8% | partition as 1.4, top 97.3% and 94.0% | partition 96.6% and 92.7%, top 97.3% and 94.0% | partition as 1.2, top 97.3% and 94.0% | partition 96.6% and 92.7%, top 97.2% and 93.9% | 96.6/92.8%, 97.2/93.9% | 96.5/93.0%, 97.2/94.1% | sign-off |
| Status bit 4+a of a symbol that an RE above the legal rate abandons, RE from 6 cycles before `fft_sym_start` to 1 after | the interface's RE cases | as 1.4; the count agrees with the rises of `hword_ready` when a completion meets the next start (`completion_tie`) | as 1.4 | set at every arrival cycle, as the model gives; the six status runs pass, `late_extra` among them | set at every arrival cycle, as the model gives; the five status runs pass | clear for an RE 1 to 5 cycles before the start | the same | the same | extra bench, RTL and netlists |
| ECO on the 1.2 top: cells added, cells removed, nets rerouted | goals 170, 45, 420 from the plan | |  | | 165, 41, 300; no cell of 1.2 moved or resized | | | | sign-off `frozen` and goals |
| Spares: groups, area, largest distance from a row site to a spare of each kind | <= 20 um apart, 15 um reach (plan) | as 1.4, none used | as 1.4, 4 used at the top; after the change every row site within 21.2 um of a free `BUFx2` and 13.4 um of every other kind (30 um after a change) | partition 60 groups, 92.7 um2, 14.2 um; top 82 groups, 126.7 um2, 13.3 um | | | | | own check |
| Metal-only rehearsal: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; goals 54 and 65 | not needed, the top is laid out anew | the reset fix: 0, 0, 0, 0; 12 nets (goal 12); SIGNOFF PASS with `frozen` and `goals` | partition 0, 0, 0, 0; 51 nets; top 0, 0, 0, 0; 65 nets; both SIGNOFF PASS with `frozen` and `goals` | | | | | sign-off `frozen` and goals |
| Core reset assertion: `rst_n` falling 226 ps before an edge, the three outputs low from that edge, SS | every compare point | met in the layout, least slack +172.9 ps at `hword_valid` | met, least slack +59.9 ps at `hword_valid` | missed by 63.2 ps at `hword_valid` and 47.8 ps at `hword_ready` (not bounded then) | | | | | `make reset-path`, sign-off timing |

Release 1.4 is laid out again from the RTL, so its figures differ from those
of 1.2 by the layout's own variation and by the spares. The spares add 900
cells to each partition and 1,230 to the top, and the spine's clock tree
reaches 82 more sinks, which adds 0.51 mW. The least late port margin is
102.3 ps against 125.6 ps in 1.2 and 120.8 ps in 1.3, on `cfg_prb_count` of
the south partitions, whose wire from the spine took one repair buffer more
([record](runs/2026-12-24-layout-1.4.rst)).

Release 1.3 changed 8 registers of the readout and added 27, in 165 cells
beside the readout on the routed top of 1.2 with 41 of its cells removed.

In 1.2 the partition's power fell by 24.5 mW: 22.6 mW at the SRAMs, whose clocks now
stop outside their accesses (5.25% of the workload's cycles), 1.2 mW at the
flops and 0.7 mW in the clock tree, from register gating. The spine's figure
is 5.54 mW against 5.67 mW in 1.1, lower from its own register gating and
the smaller hold repair.

Cells and area by kind, partition and top:

| Kind | Partition 1.4 | Partition 1.2 and 1.3 | Partition 1.1 | Partition 1.0 | Top 1.4 | Top 1.3 | Top 1.2 | Top 1.1 | Top 1.0 |
|---|---|---|---|---|---|---|---|---|---|
| Synthesized cells | 42,851 | 42,851 | 43,608 | 44,698 | 6,178 | 6,178 | 6,101 | 6,230 | 6,230 |
| Placed cells | 48,938 | 48,280 | 48,743 | 56,564 | 12,334 | 10,629 | 10,505 | 11,297 | 11,792 |
| Spare cells | 900 (60 flops) | | | | 1,230 (82 flops) | | | | |
| Flops | 9,420 | 9,420 | 9,420 | 9,522 | 2,381 | 2,381 | 2,354 | 2,354 | 2,354 |
| Flop inverters | 4,288 | 4,236 | 4,687 | 4,368 | 1,894 | 1,884 | 1,846 | 1,873 | 1,496 |
| Hold buffers | 2,391 | 2,455 | 2,227 | 8,811 | 2,236 | 2,040 | 2,040 (1,353 functional, 608 port, 75 shift) | 2,413 | 3,039 |
| Clock buffers and gates | 756 (137 gates) | 677 (137 gates) | 816 (90) | 694 | 277 (30) | 240 (30) | 240 (30) | 207 (18) | 240 |
| Standard-cell area (um2) | 7,677.0, of it 92.7 spares | 7,595.8 | 7,644.4 | 8,191.5 | 1,770.8, of it 126.7 spares | 1,606.1 | 1,589.7 | 1,629.7 | 1,669.6 |
| In all, four partitions and the top | 208,086 placed (1.4) | 203,749 (1.3), 203,625 (1.2) | 206,269 placed | 238,048 placed | | | | | |

The requirements estimate 26,000 cells a partition, 13,000 in the spine and
about 117,000 placed in all. At unchanged function the partition's floor is
about 43,000 synthesized and 48,000 placed: the solver is fully used at the
fastest legal rate (15,622 cells), the window units and the tracker are
mostly storage, and a flop's inverted output needs an inverter wherever
logic reads it, since the library has no smaller inverting gates. The unit
by unit derivation is in the [census of 1.0](runs/2026-12-23-census-1.0.rst)
and the [layout of 1.1](runs/2026-12-23-layout-1.1.rst); the
[census of 1.1](runs/2026-12-23-census-1.1.rst) gives both levels by kind,
clock and gating.

## RTL freeze

RTL freeze 1.6 is commit 9b82e0b, the readout fix, in `rtl/ce_readout.v`
and in the derivative's `rtl/ce_readout_fr.v`. It changes only the tops'
netlists, and it is the freeze of both release 1.6 and the derivative. Its
reason is in its commit and in the
[record of the fix](runs/2026-12-25-readout-fix.rst).

The derivative's earlier freeze was commit e82a716, after its first full
pass (run 27). Its last RTL changes before that came from that pass: the
readout's index compare off the request path from the north ports (a273fe9,
from the top's placement) and the window checks that start at the first
reset (e82a716, from the top's simulation from random registers, no netlist
changed). Its units of its own are `rtl/ce_antenna_fr.v`,
`rtl/ce_descramble_fr.v`, `rtl/ce_readout_fr.v` and `rtl/kootenay_ce_fr.v`.

RTL freeze 1.4 is commit 76bb53a, the last change to release 1.5's RTL
but for the derivative's edit of the window checks (e82a716), which
changes neither of its netlists. Commit 76bb53a merges the
status fix of release 1.3 into `rtl/ce_readout.v` for the reason in the
[record of release 1.3](runs/2026-12-24-eco-1.3.rst). The merged top's
synthesis is proved equal to the patched synthesis of 1.3 register by
register (`make merge-equiv`, [record](runs/2026-12-24-merge-1.4.rst)). The
new extra-bench run `late_extra` (an extra RE in each of the last six cycles
before a start that follows a completed symbol) passed on the merged RTL
before the freeze, so no further RTL change was needed. From here on an RTL
change needs a reason from a report, a review or a failing test, given in its
commit and in a run record. The earlier freezes at 1d6a738 (release 1.2),
d6c34ea (release 1.1), b8a1802 (release 1.0) and a650436 (two solvers) stay
in the history.

## Running

The tools the project needs are on the design machine: the sign-off command
`signoff`, which is the project's sign-off, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Yosys, Verilator and KLayout. The test command, which CI runs:

    make ci

It runs the function checks of both levels of release 1.6 and of the
derivative with the locked testbench, coverage and mutants (the extra bench
with its status and reset runs among them), the partition's flow through
scan stitching, the equivalence of that netlist with the RTL, the early
sign-off of both levels, the floorplan check and the pin order check, in
about 15 minutes.

`make signoff` builds both levels of release 1.6 from the RTL to GDS, runs
the whole sign-off of the partition and then of the top, and then runs the
project's own checks: SLVT share, floorplan and routed layout with each
chain's clock and the spare flops apart, scan shift through every chain, the
spare check of each level and its run on a DEF without a column of groups,
reset from unknown state, flat timing against the partition budgets, clocks
at the port registers, the reset assertion path (`make reset-path` judges it
on any build folder), and the extra bench with the layout's delays at SS and
FF at both levels with its run on a bad input (Kootenay-CE verification,
"The check with delays"). `make meco-rehearsal` rehearses a
metal-only fix at both levels on the routed base: it rebuilds a few
registers' next state from spare cells, clones one onto a spare flop, signs
off both results with the base layers frozen and runs their own checks, and
`make meco-split-kootenay_ce` with `make meco-split-checks` rehearses a net
split alone (Kootenay-CE integration, Metal-only changes). Their patches name
cells of release 1.4's netlists, so the top's rehearsals run at 8692f18 or
a97c82c, and the partition's on the current base too. `make
netlist-bench-delays` runs every run of the extra bench of both levels with
delays, the rows of 100,000 cycles among them, which take about three hours.
`make handoff` writes the views for the chip team into `build/handoff`, the
spare list of each level among them (Kootenay-CE integration, Using the
views). `make check-pin-order` compares doc/pin_order.rst with the
floorplans' pin lists. `make cases` regenerates the testbench's cases from
the reference model, `make pictures` and `make spare-pictures` the pictures.

An earlier release is rebuilt from its own commit, in a clean checkout with
an empty build folder: `git checkout a97c82c` (release 1.5) and `make
signoff THREADS=8` rebuild the 1.4 base, apply the core reset's metal-only
fix to its top and sign off all three configurations. `git checkout 8692f18` (release 1.4) and `make
signoff THREADS=8` rebuild both levels of 1.4 and sign them off, and `make
meco-rehearsal` then rehearses the metal-only flow on them. `git checkout
5e9fc15` (release 1.3) and
`make signoff THREADS=8` rebuild release 1.2's layouts and the functional ECO
of release 1.3 on its top, and sign off all three. The same command at
40c6812 (release 1.2), 80d4c3d (release 1.1) and 68c39d1 (release 1.0)
rebuilds those releases.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/cases/` | testbench and the cases that the model writes |
| `model/` | bit-exact reference model, case generator and model check |
| `constraints/` | SDC by level and mode, and the reset assertion's bounds of release 1.5's fixed top |
| `flow/` | floorplan, scan, power grid, placement, spare, clock tree, routing, ECO and abstract stages |
| `eco/` | the metal-only ECO flow on spare cells (`metal_*`), the patches of its rehearsals, and the core reset's fix of release 1.5 (`eco/reset/`, run at a97c82c) |
| `tools/` | the tool layer: make include, synthesis script, equivalence job, tool check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `doc/` | specification, interface, integration notes, pin order, budgets, review table, verification plan |
| `runs/` | run table and run records |

## Full-rate derivative

The full-rate derivative is a second product beside release 1.6. Each
partition `ce_antenna_fr` has one `ce_solver` for each CDM group, so every
antenna stream may carry one RE in every cycle and a 273-PRB symbol
completes within 3,400 cycles of its first RE, half of release 1.5's. Its
top `kootenay_ce_fr` is the spine of release 1.5 around four of them, with a
readout of its own. Ports, clocks, modes, the readout latency of 6, the LLR
latency of 2 and the estimates bit for bit are those of release 1.5. The
[derivative's interface](doc/interface_fr.rst) and
[specification](doc/specification_fr.rst) give what differs. Its limits are
`signoff/ce_antenna_fr.limits.toml` and `signoff/kootenay_ce_fr.limits.toml`.

**Status: signed off at its RTL freeze, not released.** Both levels
reached GDS and ran their whole sign-off in the first full pass (run 27) and
gave SIGNOFF PASS at the first RTL freeze (run 28). The readout fix of
release 1.6 (commit 9b82e0b) is in the derivative's own readout too, so its
top was laid out again and signed off with its record rows (run 31); the
partition is unchanged. Closure and the derivative's release are the next
job.

| Figure | `ce_antenna_fr` (runs 27, 28) | `kootenay_ce_fr` (run 31) | Release 1.6 |
|---|---|---|---|
| symbol_cycles, 273 PRBs at the skew limit (goal 3,400) | 3,366 | 3,366 | 6,682 |
| readout_cycles (goal 826) | 825 | 825 | 825 |
| synthesized cells (ceiling) | 58,710 (120,000) | 6,194 (26,000) | 42,851 / 6,172 |
| die (um) | 128.736 x 213.300 | 293.652 x 456.300 | 119.232 x 197.640 / 274.644 x 424.440 |
| setup at SS, hold at FF (ps) | +23.0, +5.2 | +41.8, +7.2 | +22.6, +10.5 / +37.4, +9.9 |
| power on the workload (mW) | 42.90 | 178.17 | 33.27 / 139.15 |
| IR drop (limit) | 0.14% (0.5%) | 0.95% (2.0%) | 0.211% / 0.735% |
| lines / branches covered | 96.5% / 93.2% | 97.2% / 94.3% | 96.6% / 92.6%, 97.3% / 93.8% |
| mutants, all / control (bars 26 / 14) | 30 / 19 | 29 / 17 | 30 / 20, 28 / 17 |

What is closed: the derivative's benches (`tb/kootenay_ce_fr_tb.sv`, 12 runs,
and `tb/kootenay_ce_fr_extra_tb.sv`, 16 runs with `completion_tie`) pass on
the RTL with both fixed latencies checked on every transfer; the status
model takes a rate and leaves release 1.5's cases unchanged; the partition's
placement is within 5% of the period after global placement (-35.5 ps) and
the top's new one is +0.7 ps; the whole sign-off passes at both levels; the
extra bench with the layout's delays (`make fr-bench-delays`: every run
but the two rows, 14 runs at SS and FF at both levels, 56 in all) passes on
the current layout, the partition of run 27 and the top of run 31 (run 33),
with 6 lines excused, all in the two cycles after a fall of `rst_n` at the
top at SS; flat timing
against the partition's budgets finds no miss in any of the four contexts
(least late margin 114.4 ps, least early 6.8 ps); the reset assertion holds
with at least 170.4 ps to spare. The derivative's function checks run in CI
at both levels.

What is open: port clocks at SS are 29.2 ps against 30 ps on the new top
(28.2 ps on the top of run 27), hold at FF is +5.2 ps in the partition and
+5.7 ps flat, and the least early budget margin is 6.8 ps, less than half
of release 1.6's 16.9 ps; the window FIFO fills to 5 of its 6 entries in
the back-to-back and abandon runs (2 to 3 in release 1.5), the power goals
are still to be set, and the partition's remaining mutant survivor and four
of the top's are explained rather than caught (Kootenay-CE verification,
Full-rate derivative). The rows of eight 273-PRB symbols did not run with
delays, and the limits have no die goals yet: the outlines derived here are
27,459 um2 and 133,993 um2. Records:
[first layout](runs/2026-12-25-layout-fr-first.rst) (run 26, with the first
two-solver placement rebuilt and the solver regions tried),
[first full pass](runs/2026-12-25-fr-first-pass.rst) (run 27),
[freeze run](runs/2026-12-25-fr-freeze.rst) (run 28),
[readout fix](runs/2026-12-25-readout-fix.rst) (run 31) and
[bench with delays on the current layout](runs/2026-12-25-fr-bench-delays.rst) (run 33).

| Target | What it does |
|---|---|
| `make fr-synth` | synthesis of both levels, the cells by unit in `build/LEVEL/units.txt` |
| `make fr-layout` | both levels to GDS, and the partition's LEF, Liberty and latency at SS, TT and FF |
| `make fr-signoff` | the layout, sign-off of the partition and then of the top, then every own check |
| `make fr-own-checks` | the own checks on the derivative's folders (SLVT share, floorplan and routed layout, scan shift, spares, reset X, flat timing against the partition's budgets, port clocks, reset path, extra bench with delays at SS and FF) |
| `make fr-pictures` | a picture of each level's final layout |
| `make LEVEL-paths` | the worst setup paths of a stage (`PATHS_STAGE`, global placement by default) by unit, with their cell and net delays |

The derivative runs release 1.6's flow from settings of its own in
`flow/ce_antenna_fr` and `flow/kootenay_ce_fr`, in build folders of its own,
and none of release 1.6's targets reaches them. The partition's outline
follows from its synthesized area at 53% in a 3:5 rectangle, and the top's
from the partition's abstract, as in release 1.5. The top's functional
constraints bound the reset assertion as release 1.6's do, with the early
clock arrivals that `make fr-reset-path` measured on the derivative's first
tree.

<img src="doc/images/ce_antenna_fr_units.png" width="200"> <img src="doc/images/kootenay_ce_fr.png" width="200">

## Release 1.6

Release 1.6 mends one count. When a symbol completed on the same `clk` edge
that sampled the next `fft_sym_start`, `hword_ready` stayed low, as the
interface requires, but the readout still counted the symbol in status bits
15 to 8, sent a completion status and left the start nothing to close. The
readout's completion now gives way to a start on the same edge, so the
start closes the symbol as one processed in full, uncounted and without a
flag, and the count agrees with the rises of `hword_ready` (Kootenay-CE
interface, Requests that meet). The new extra-bench run `completion_tie`
sweeps the next start from four cycles before the completion to one after
it for 1, 2 and 3 PRBs, and failed at the tie on release 1.5's readout
(Kootenay-CE verification, Extra bench).

The fix changes the top's netlist, so the top is laid out again from the RTL
rather than patched, with the floorplan, tree settings and spares of 1.4. The
reset assertion's bounds, which release 1.5 read from a second constraint
file on its metal-fixed top, are now part of the top's functional
constraints, so the flow meets them in the layout. The partition is
untouched, and its final DEF is byte-equal to that of release 1.5.

| Top, release 1.6 against release 1.5 | 1.5 (runs 24, 25) | 1.6 (run 30) |
|---|---|---|
| Setup at SS, sign-off (functional mode with the reset bounds) | +30.3 ps | +37.4 ps |
| Hold at FF, sign-off | +8.0 ps | +9.9 ps |
| Reset assertion, least slack against the requirement (`make reset-path`) | +59.9 ps (`hword_valid`) | +172.9 ps (`hword_valid`) |
| Flat timing: setup, hold, least late and early port margins | +14.5, +10.0, 101.4, 23.6 ps | +14.5, +10.6, 113.2, 16.9 ps |
| Port clocks, flat, nearest the 30 ps limit | 10.8 ps | 15.5 ps |
| Extra bench with delays, SS and FF, both levels | 52 of 52 | 56 of 56 (`completion_tie` added) |

The extra bench with delays (an own check of `make signoff`) used to drop
every timing check violation in the two periods after any edge of either
reset pin, so it could not fail on the release paths that 1.5 changed. It
now excuses a violation only at a register or clock gate of the pin's own
domain that a fall reaches through the synchronizer's clear, or at the
synchronizer's own flops after a release, and it prints each excused line
with its register and edge (Kootenay-CE verification, Judging a run). `make
bench-delays-negative` shows it failing on a top whose synchronizer
releases 400 ps late. Run again on release 1.5's layouts, all 52 runs still
pass, with 27 excused lines, all at a fall
([record](runs/2026-12-25-bench-filter-1.5.rst)).

The metal-only fix of release 1.5 (`eco/reset/`,
`signoff/kootenay_ce_reset.toml`, `constraints/kootenay_ce.reset.sdc`) is
not needed by this layout and is no longer built; it stays in the tree and
runs at commit a97c82c, as do the top's metal-only rehearsals of release 1.4
(Kootenay-CE integration, Metal-only changes).

Release 1.6 is commit a5af508 (tag v1.6). `make signoff THREADS=4` from a
clean checkout of it, with an empty build folder, rebuilt both levels to the
same final DEFs as run 30 and gave SIGNOFF PASS for `ce_antenna` (28 checks)
and `kootenay_ce` (29, `record` and `levels` among them); its own checks,
stopped once to be run again with eight simulation jobs, all passed, the
bench with delays with 56 of 56 runs and its negative run among them. `signoff run --release` passed for both configurations (29 and
30 checks, `lock` and `record` among them). CI passed on aaf6277, and the
later commits are records and documents.

Records: [readout fix and layouts](runs/2026-12-25-readout-fix.rst) (runs
30 and 31), [release run](runs/2026-12-25-release-1.6.rst) (run 32).

## Release 1.5 (earlier)

Release 1.5 states when a reset is taken and holds the core reset's
assertion path to it. The interface now says that a fall of `rst_n` at
least 226 ps (a quarter period) before a `clk` edge k at the pins is taken
at k, so that `hword_valid`, `hword_ready` and `llr_out_valid` are low from
k on, and that a later fall is taken at k or k+1 by each output on its own;
the same holds for `ring_rst_n` and `ring_out_valid` with 1 ns. Until now no
constraint bounded the path from the reset pin through the synchronizer's
clear and the spine's reset tree to those registers, because the timer does
not time through a clear arc by default. The new file
`constraints/kootenay_ce.reset.sdc` turns those arcs on and bounds each
compare point from its reset pin, with the derivation in the specification
("Reset assertion"). The top's configuration of release 1.5,
`signoff/kootenay_ce_reset.toml`, reads it after the functional constraints,
which stay those that built the base. Timed so on the released 1.4 top, the
bound missed by 54.9 ps at `hword_valid` and 39.9 ps at `hword_ready` in
sign-off (run 23), and `make reset-path` found 63.2 and 47.8 ps. The
domain's reset reached both registers through six or seven cells of its
buffer tree, about 350 ps after the synchronizer
([record](runs/2026-12-24-reset-assertion-1.4.rst)).

The fix is metal-only. The metal-only flow gained a net split, which moves
named loads of a net to a new branch of buffer and inverter spares from a
named pin, with a repeater at most every 60 um and route layers chosen from
the branch's reach (Kootenay-CE integration, Metal-only changes). It was
rehearsed alone on two other nets of the 1.4 top first. The fix
(`eco/reset/kootenay_ce.txt`) moves the reset pins of the three registers'
next-state gates to a branch from the synchronizer's bypass AO22, so that
the shift mode drives it too: two `BUFx2` and two `INVx1` spares, 179 um of
wire, each load with the polarity that it had. No cell was added, removed,
moved or resized, 12 nets were rerouted (the goal set before the first run),
and the change reaches M6, so the masks M1 to M6 and V1 to V5 change and V6
to M9 are held by sign-off's `frozen` check
([record](runs/2026-12-24-meco-split-reset.rst)).

| Reset assertion at SS | 1.4 | 1.5 |
|---|---|---|
| `hword_valid`, slack against the requirement (`make reset-path`) | -63.2 ps (run 22) | +59.9 ps (run 24) |
| `hword_ready` | -47.8 ps | +178.7 ps |
| `llr_out_valid` | +78.2 ps | +154.5 ps |
| `ring_out_valid` | +666.8 ps | +666.8 ps |
| Sign-off setup in the functional mode at SS, bounds included | -54.9 ps (run 23) | +30.3 ps (run 24), the least now on the bound of one period from `rst_n` into `u_readout.flags_q` |
| Extra bench with delays, 13 runs at SS and FF at both levels | 52 of 52 pass (run 22's layout) | 52 of 52 pass (run 24) |
| Latest fall before an edge that the top takes at that edge, SS, simulated | between 150 and 226 ps | between 20 and 60 ps |

The extra bench with the layout's delays is now an own check of `make
signoff`, with two new runs, `core_reset` and `ring_reset`, that let a reset
fall a quarter period before an edge with every output due high there and
check each output low from that edge (Kootenay-CE verification, "Resets
close to an edge"). Release 1.4's record of a top that failed in cycle 1 at
SS came from the bench's wrapper, which delayed `scan_en` like a functional
input, so that the output registers' scan multiplexers were unknown at the
first edges; with `scan_en` and `scan_mode` passed through like the resets,
every run passes on 1.4 too ([record](runs/2026-12-24-reset-runs-1.4.rst)).
So the miss of 1.4 is shown by the bound, and the bench shows how near the
edge the fixed top still takes a reset. The simulator leaves 760 of the
top's interconnect delays and 158 of the partition's unapplied, exactly
those from each level's output buffers to its output ports (up to 6.6 ps),
none on a clock or reset net; the check lists them by net and fails if the
count changes.

The change slows the rest of the core reset's tree a little, since the
AO22 drives one more load. The release edge's worst path through the
synchronizer, to `u_readout.flags_q[2]`, keeps 154.9 ps of setup slack
(182.9 ps on 1.4), the assertion into the same registers keeps 30.3 ps
against the bound of one period, and the least late port margin in flat
timing is 101.4 ps (102.3 ps on 1.4).
Every 1.4 target holds on the fixed top (see the table above, column 1.5).

Release 1.5 is commit a97c82c (tag v1.5). `make signoff THREADS=8` from a
clean checkout of it, with an empty build folder, rebuilt both levels of 1.4
to the same final DEFs as runs 20 and 22, applied the fix to the same final
DEF as run 24, and gave SIGNOFF PASS for `ce_antenna` (28 checks),
`kootenay_ce` (29) and `kootenay_ce_reset` (30, `frozen`, `goals`, `levels`
and `record` among them), and every own check passed on the base and on the
fixed top, the extra bench with delays among them (114 minutes). `signoff
run --release` passed for all three configurations (29, 30 and 31 checks),
and CI passed on the release commit
([record](runs/2026-12-24-release-1.5.rst)). Later commits are records and
documents.

<img src="doc/images/kootenay_ce_reset_spares.png" width="300">

The fixed top, with the four spares of the reset's branch and its wires in
green, from the synchronizer in the middle of the spine to the readout.

## Release 1.4 (earlier)

Release 1.4 is the next base for fixes. The status fix of release 1.3 is part
of `rtl/ce_readout.v`, and both levels are laid out again from the RTL with
spare cells, so that a fix of the size seen so far can be made in metal
alone. Each area of standard-cell rows holds groups of 15 LVT spares on a
grid of at most 20 um (inverters and a buffer, NAND2, NOR2, AOI21, OAI21,
XOR2, AND3, OR3, a scan flop and both tie cells), one row of them along the
channel between the partition rows. Every row site has a spare of every kind
within 14.2 um in the partition and 13.3 um at the top, against the plan's
15 um (Kootenay-CE integration, Spare cells). The spare gates are fixed,
tied and marked dont_touch, and the spare flops sit on leaves of the free
`clk` tree, in no scan chain. The plan and its review are R9-1 to R9-5 in
doc/design_review.rst.

The metal-only flow in `eco/` takes a patch of registers' next states,
synthesizes the cones onto the spare kinds, maps each gate to the nearest
free spare of its kind, rewires by metal, stitches a used spare flop into the
chain of its clock leaf and ties what the patch leaves dead. The changed nets
are routed in a scratch session from the DEF with every other net held as
special wiring, and their wires are spliced into the patched DEF, so that no
other net moves. A rehearsal at each level rebuilds a few registers' next
state from spares and clones one register onto a spare flop at unchanged
function, and passes sign-off with cells, fill and the base layers frozen
(Kootenay-CE integration, Metal-only changes;
[record](runs/2026-12-24-meco-rehearsal.rst)).

Release 1.4 is commit 8692f18 (tag v1.4). `make signoff THREADS=8` from a
clean checkout of it, with an empty build folder, rebuilt the layout of run
20 to the cell and gave SIGNOFF PASS for `ce_antenna` (28 checks) and
`kootenay_ce` (29 checks, `levels`, `goals` and `record` among them), and
every own check passed, the spare checks among them. `signoff run
signoff/NAME.toml --release` passed at both levels, and `make
meco-rehearsal` on the same build gave SIGNOFF PASS for both rehearsals
([record](runs/2026-12-24-release-1.4.rst)). The rehearsal found that the
scan and spare checks of the release commit count a spare flop that a change
has taken as a spare on a chain, and a shared tie cell as used; the later
commit 1367bf2 fixes both, and changes nothing that the base's checks see.
Later commits are that fix, records and documents.

<img src="doc/images/ce_antenna_spare_use.png" width="300"> <img src="doc/images/kootenay_ce_spare_use.png" width="300">

The rehearsals' rewired spares (bright) and their nets, in the partition and
at the top.

<img src="doc/images/ce_antenna_spares.png" width="300"> <img src="doc/images/kootenay_ce_spares.png" width="300">

Spare groups of the partition and of the top, by kind over the dimmed
layout.

## Release 1.3 (earlier)

Release 1.3 fixes one fault of 1.2: an RE above the legal rate in the last
five cycles before `fft_sym_start` abandoned the antenna's symbol but left
status bit 4+a clear. The fast RE's flag reaches the partition's pin five
cycles after the RE (measured on the routed netlists of 1.2), so each start's
status now waits three cycles in a closing pipeline of the readout and takes
the flags in cycle 5, the last cycle before the partition blanks them. Each
start has its own stage, so a second start never closes the first one's
symbol. The status is sent three cycles later than in 1.2, and nothing else
that the ports show changes (doc/interface.rst, Status of a symbol start;
reviewed as R8-1 to R8-5 in doc/design_review.rst).

The change is a functional ECO on the routed top of release 1.2, and the
partition is that of 1.2. The equivalence tool compares the patched and the
frozen synthesis register by register (8 registers differ, 27 are new), and
the ECO stage copies their cones into the routed top: 165 cells added and 41
removed, all in a 10 by 20 um region of the spine, 300 nets rerouted, no cell
of 1.2 moved. Sign-off's frozen check holds ports, pins, pin order, outline,
placement and the clock tree to the 1.2 top, and its equivalence proves the
ECO's netlist against the patched RTL. The status runs fail on 1.2 and pass
on the ECO, on the RTL and on the final netlists, and the locked testbench
passes unchanged ([record](runs/2026-12-24-eco-1.3.rst)).

Release 1.3 is commit 5e9fc15 (tag v1.3), the ECO's top with the partition
of release 1.2. `make signoff THREADS=8` from a clean checkout of it, with an
empty build folder, rebuilt release 1.2 and the ECO to the cell and gave
SIGNOFF PASS for `ce_antenna` (29 checks), the 1.2 top `kootenay_ce` (30) and
the ECO's top `kootenay_ce_eco` (31, `frozen`, `levels`, `goals` and `record`
among them), and every own check passed. `signoff run signoff/NAME.toml
--release` passed for the partition and the ECO's top
([record](runs/2026-12-24-release-1.3.rst)). Later commits are documents and
records only.

<img src="doc/images/kootenay_ce_eco_region.png" width="400">

The ECO's cells in the spine: new cells green, new registers red, the
readout of 1.2 yellow. Release 1.4 carries the same fix in its RTL, and the
ECO's patches and configuration stay in commit 5e9fc15.

## Release 1.2 (earlier)

Release 1.2 cuts the power of 1.1 at unchanged function, against the locked
testbench. Each SRAM's clock passes a gate of its own, a strong ICGx5p33DC
that the tree stage places beside the SRAM's clock pin, so the SRAMs are
clocked only in their accesses, and every register bank that loads in at most
half of the workload's cycles sits behind a gate, in the partition and in the
spine. The top's hold repair keeps its 15 ps margin for paths from the ports
only, and the partitions' clock pins get delay buffers after the tree, so that
the partitions' registers are balanced to the top's. Sign-off holds both power
targets as goals ([census of 1.1](runs/2026-12-23-census-1.1.rst),
[layout of 1.2](runs/2026-12-24-layout-1.2.rst), reviewed as R7-1 to R7-4 in
doc/design_review.rst).

Release 1.2 is commit 40c6812 (tag v1.2). `make signoff THREADS=8` from a clean
checkout of it, with an empty build folder, rebuilt the layout of runs 14 and
15 to the cell and gave SIGNOFF PASS for `ce_antenna` (29 checks, `goals` and `record`
among them) and `kootenay_ce` (30 checks, `levels`, `goals` and `record` among
them), and passed every own check. `signoff run signoff/NAME.toml --release`
passed at both levels ([record](runs/2026-12-24-release-1.2.rst)). Later
commits are documents and records only.

## Release 1.1 (earlier)

Release 1.1 recovers area and power of 1.0 at unchanged function, against
the locked testbench. The layout's hold repair now works by path class: the
scan chains are stitched again by clock leaf once the tree is built, and
shift paths, which meet hold by 11 ps or more on their own, are repaired to
8 ps while the other classes keep 20 ps ([record](runs/2026-12-23-hold-by-class.rst)).
The descrambler and the tracker share a squarer and a multiplier over the two
cycles that the rate rule gives each RE ([record](runs/2026-12-23-synth-sharing.rst),
reviewed case by case in doc/design_review.rst). Synthesis was tried on the
flop inverters and left unchanged ([record](runs/2026-12-23-synth-inverters.rst)).
Both levels were laid out again at the smaller outline, with one SRAM of each
row moved off an M5 strap after the top's DRC check found 37 nm gaps at its
pin edge ([record](runs/2026-12-23-layout-1.1.rst)).

Release 1.1 is commit 80d4c3d. `make signoff THREADS=8` from a clean
checkout of it, with an empty build folder, rebuilt the layout of run 9 to the
cell and gave SIGNOFF PASS for `ce_antenna` (29 checks, `record` among them)
and `kootenay_ce` (30 checks, `levels`, `goals` and `record` among them), and
passed every own check. `signoff run signoff/NAME.toml --release` passed at
both levels on the build folder of run 9, whose layout the clean run rebuilt
to the cell ([record](runs/2026-12-23-release-1.1.rst)). The
earlier release, 1.0, is commit 68c39d1.

## Release 1.0 (earlier)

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

- The top of release 1.6 was 76.6 ps short at global placement, more than
  5% of the period, on the readout's request compare from the north ports
  (release 1.5's base was +29.4 ps there). The repair behind the clock tree
  closed it (+34.3 ps at global route), and no path through the readout
  fix's new term was among the worst. The least early port margin is 16.9 ps
  (23.6 ps in 1.5) and the flat port clock spread 15.5 ps (10.8 ps); every
  budget holds in all four contexts.
- The top's spare area is 7.7% of its placed standard cells, above the
  plan's first estimate of 3 to 6%, because the 29.9 um spine takes two
  columns of groups at the 20 um pitch.
- Most kinds stand once in a group, so a used spare leaves its grid cell to
  the neighbouring groups. After a change the spare check holds every row
  site within 30 um of a free spare of each kind instead of 15 um.
- A metal-only change routes its changed nets anew, and the old wires of
  those nets go with them. In both rehearsals the removed wires reached M6,
  and at the top an input net of the cones with 18 loads, routed on M6 and
  M7, gains a spare's pin and is routed again whole. The reset's fix in 1.5
  reroutes the AO22's net and the three nets that lose a load whole, and
  changed the masks M1 to M6 and V1 to V5. A flow that adds a branch to a
  net without rerouting it would hold more. Release 1.6 is laid out anew, so
  its masks all change.
- The extra bench runs on the final netlists only in the project's own
  checks, since sign-off runs it on the RTL. `make signoff` runs 14 of its
  runs with the layout's delays at SS and FF at both levels; the rows of
  100,000 cycles run only in `make netlist-bench-delays`.
  `test=row_read` ran once with delays at SS and FF at both levels on the
  1.4 layout, with the wrapper of 1.4 (every run passed but the top's at
  SS, in cycle 1 alone, on the wrapper's delayed `scan_en`), and once at SS
  on the fixed top with the corrected wrapper, where it passed. The TT corner is not simulated.
  The simulator leaves the interconnect delays from each level's output
  buffers to its ports unapplied (760 at the top, 158 in the partition, up
  to 6.6 ps); the check lists them and fails if their count changes. With
  the simulator's option for port wires the partition still leaves 22 of
  them out in each copy, which was not traced.
- The bounds of the reset assertion take each register's early clock
  arrival as a number from the clock tree of 1.4, and release 1.6's tree is
  new. The bounds were not derived again from it; `make reset-path` measures
  the arrival afresh and judges the requirement itself, which 1.6 meets with
  at least 172.9 ps to spare.
- The extra bench's run `mid_re_reset` lets its reset fall anywhere from 15%
  to 85% into a cycle, so about one draw in seven falls less than 226 ps
  before the next edge, and its check still demands that edge, which the
  interface no longer promises there. It passes on the RTL and with delays
  at every corner and level, so it was left as it is.
- `completion_tie` shows that the start lands on the completing edge only
  through its R and R+1 steps (a rise exactly in cycle R) and through the
  old readout failing at R-1. It reads the status twice a step, so a wrong
  status that lasts less than one transfer between the two reads would not
  be seen.
- The extra bench with delays excuses a violation at a fall of a reset pin
  at any register or clock gate that the fall reaches through the
  synchronizer's clear (244 at the top for `rst_n`), in the two cycles after
  it, without judging whether the register's value then matters.
- A spare flop that a change takes lengthens its chain by one and inverts
  it, so the test patterns must be generated again after a metal-only fix.
  The rehearsals' chains were flushed by the scan shift check, but no
  patterns were generated. The top's rehearsal rerouted 65 nets, exactly its
  goal, which was set from its first patch on the top before the RTL merge.
- The scan and spare checks of the release commit take a spare flop that a
  change has used for a spare on a chain, and a tie cell that ties dead
  gates for a used spare. The rehearsal found both, and commit 1367bf2
  fixed them after the release commit; the base's own checks give the same
  verdicts with either version.
- A stage is redone when the content of its input DEF or database changes.
  Until 1.5 only the DEF was stamped, so a property that only the database
  holds (dont_touch) changed no stamp, and the top's stages after the spare
  stage had to be removed by hand once. The stamp now triggers on such a
  change ([record](runs/2026-12-24-release-1.5.rst)).
- The spine's modules of 1.2 are proved equal to those of 1.1 with every
  clock gate as an enable (`make spine-equiv`,
  [record](runs/2026-12-24-spine-equivalence.rst)), on every output and
  partition pin in every cycle, but not register by register: the tool
  counts a gate's latch as a register and finds no partner for a new gate.
- Branch coverage is 92.7% at the partition against 92.8% in 1.1, and the
  top's control mutants 17 of 20 against 18 of 20. Banks that moved behind a
  gate without an enable of their own took covered branch points with them,
  and the new surviving mutant (a gate's reset term) cannot be shown by any
  legal input (doc/verification.rst). Both stay above their bars.
- Four mutants of the top survived in 1.1 and stay, each shown to be invisible
  at the top's pins under legal input (doc/verification.rst).
- The sign-off tool times the top on the partition's Liberty views, and the
  flat run across both levels is the project's own check (`make flat-timing`).
- The SRAM has a typical timing view and no layout, so the partition's paths
  through it, its power and both drops are estimates. Its view charges the
  clock pin on every edge that reaches it, so the gated figure rests on the
  gate stopping the clock.
- The layout's repair does not price SLVT as synthesis does. It keeps SLVT
  out from global routing on and stops a stage whose SLVT cells pass a
  quarter of the placed cells. The partition's share is 16.5%, most of it in
  the solver.
- The placed count, 208,086 in all with 4,830 spares, stays above the
  requirements' estimate of 117,000. What limits each unit is in the census of release 1.0.
- The extra bench now drives resets, starts and abandons in the second cycle
  of an RE (doc/verification.rst, Runs in mid-RE); resets in other cycles of
  an RE and streams in different cycles at the cut stay uncovered.
- The window FIFO fill is measured only in builds with
  `+define+CE_WINDOW_MONITOR`, which sign-off does not make; the FIFO's own
  assertions run in every sign-off run.
- The partitions' clock is balanced to the top's by delay buffers after the
  tree, aimed 15 ps early from the shift seen between the tree and routing
  in two runs. Another floorplan can shift it differently, and the port-clock
  check is what holds it.
