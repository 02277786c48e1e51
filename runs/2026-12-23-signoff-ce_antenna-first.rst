First whole sign-off of the partition
=====================================

Run: ``signoff run signoff/ce_antenna.toml`` on the layout of run 2
(commit a650436, constraints of ffa2db1's parent). The verdict's lines are in
``excerpts/2026-12-23-ce_antenna-signoff-first.txt``.

Twenty-two checks passed, among them equivalence, LVS, DRC (no marker outside
the rules that stock blocks break too), crossings, routing, clocks, the
testbench on RTL and on both netlists, and coverage. Five failed:

- ``size`` and ``structure`` failed on configuration only: a pending row that
  no longer matched anything and a missing ``[[allow]]`` for the partition's
  unread ``scan_mode``. Both were fixed in ffa2db1.
- ``slack``: hold in shift mode at FF, -3.9 ps from ``scan_in[6]`` to the first
  flop of its chain. The layout flow repaired hold with the functional
  constraints only, in which the scan inputs arrive 20 ps later than in
  shift.
- ``ir``: 0.589% on VDD against the partition's share of 0.5%, worst at the
  clock buffer of the north-east SRAM (109.0, 171.5), fed over the 40 M6 pin
  shapes. The grid has to carry more current into the SRAM rows' ends.
- ``record``: no row in ``runs/signoff.csv`` yet.

``mutants`` was open at 25 of 30 under its pending row; the cases added in
dc38205 raised it to 27 of 30 and the row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +24.0 ps
   * - hold slack
     - -3.9 ps (shift, FF)
   * - power (workload)
     - 66.1 mW
   * - die area
     - 27,726 um2
   * - standard-cell area
     - 10,225 um2
   * - wire length
     - 369,610 um
