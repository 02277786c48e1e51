Layout of release 1.1
=====================

Run 8: both levels laid out from commit 0fd9bbb, with the shared front end
(43,616 cells synthesized) and the hold repair by class, at the outline that
53% starting utilization gives for the smaller netlist. Run 9: the same from
commit d6c34ea, which moves one SRAM of each row off an M5 strap (below). The
census tables are in `census/8-ce_antenna.txt <census/8-ce_antenna.txt>`_
and `census/9-ce_antenna.txt <census/9-ce_antenna.txt>`_.

Run 8
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.0
     - Partition, run 8
     - Top, 1.0
     - Top, run 8
   * - Synthesized cells
     - 44,698
     - 43,608
     - 6,230
     - 6,230
   * - Placed cells
     - 56,564
     - 48,097
     - 11,792
     - 10,532
   * - Flops / flop inverters
     - 9,522 / 4,368
     - 9,420 / 4,752
     - 2,354 / 1,496
     - 
   * - Hold buffers
     - 8,811
     - 1,780
     - 3,039
     - 
   * - Clock buffers and gates
     - 694
     - 619
     - 240
     - 
   * - Standard-cell area (um2)
     - 8,191.5
     - 7,596.4
     - 1,669.6
     - 1,564.2
   * - Die (um)
     - 119.9 x 198.7 (23,833 um2)
     - 119.2 x 197.6 (23,565 um2)
     - 276.0 x 425.5 (117,464 um2)
     - 274.6 x 424.4 (116,570 um2)
   * - Power (mW)
     - 57.51 (SRAMs 40.9, clock 3.1)
     - 57.17 (SRAMs 40.86, clock 2.80)
     - 5.69 (spine)
     - 5.41 (spine)
   * - Setup slack at SS (ps)
     - +22.3
     - +22.3
     - +46.3
     - +48.9
   * - Hold slack at FF (ps)
     - +8.2
     - +10.3
     - +11.2
     - +5.5
   * - Clock latency, skew, port skew (ps)
     - 275, 23.2, 9.1
     - 245, 22.8, 7.6
     - 488, 23.0, 11.2
     - 449, 20.2, 8.6
   * - SLVT
     - 7,430 (13.1%)
     - 8,754 (18.2%)
     - 317 (2.7%)
     - 
   * - Static drop
     - 0.252%
     - 0.212%
     - 1.259%
     - 1.256%

The partition lost 8,467 placed cells (15%): 7,031 hold buffers, 1,090 cells
of the shared front end, and the rest in the clock tree and the repairs of a
smaller outline. Its logic and clock draw 16.3 mW against 16.6 mW, and the
clock tree is 30 ps shorter. The SLVT cells rose by 1,324, mostly in the
solver (34% of its cells), since the repair of the smaller netlist met the
same paths with fewer other moves; the share stays under the cap of a
quarter. The layout's repair does not price SLVT as synthesis does: it keeps
SLVT out from global routing on and stops a stage past the cap.

Sign-off passed the partition whole (SIGNOFF PASS, 28 checks). The top failed
three checks. ``gatesim`` failed because the tracker's new assertion fired in
the top's gate-level runs from random registers before the first reset and
while the reciprocal unit, which has no reset, still flushed: the assertions
now start 64 cycles after a reset, with the synthesized netlist unchanged.
``levels`` failed because those RTL files had changed since the partition's
run. ``drc`` found 22 M4 spacing markers (37 nm against 40 nm) at the pin
edge of the fourth SRAM of each row in every partition. There an M5 strap
crossed the SRAM's edge, and its via on the SRAM's M4 supply pin stood next
to the end of a signal pin's wire. The partition's own run had drawn other
windows of its die and did not see them. The floorplan now moves an SRAM west
by whole sites until no strap centre lies within 0.4 um of its pin edge.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1405 s
           fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm'
           at (255.81, 372.31) in kootenay_ce, (255.77, 372.31) in kootenay_ce,
           (255.77, 231.51) in kootenay_ce and 19 more; stock blocks have none

Run 9
-----

With the fourth SRAM of each row moved 0.54 um west, both levels pass their
whole sign-off (SIGNOFF PASS: the partition 28 checks, the top 29 with
``levels``, ``drc`` and ``gatesim``), and every own check passes: SLVT share,
floorplan, scan shift through every chain, reset from unknown state, flat
timing against the budgets in all four contexts, and port clocks. The
figures were recorded in ``runs/signoff.csv`` from these runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.0
     - Partition, run 9
     - Top, 1.0
     - Top, run 9
   * - Placed cells
     - 56,564
     - 48,743
     - 11,792
     - 11,297
   * - Flops / flop inverters
     - 9,522 / 4,368
     - 9,420 / 4,687
     - 2,354 / 1,496
     - 
   * - Hold buffers
     - 8,811
     - 2,227
     - 3,039
     - 
   * - Clock buffers and gates
     - 694
     - 816
     - 240
     - 
   * - Standard-cell area (um2)
     - 8,191.5
     - 7,644.4
     - 1,669.6
     - 1,629.7
   * - Power (mW)
     - 57.51 (logic and clock 16.6, clock 3.1)
     - 57.41 (logic and clock 16.5, clock 3.0)
     - 5.69 (spine)
     - 5.67 (spine)
   * - Setup slack at SS (ps)
     - +22.3
     - +19.3
     - +46.3
     - +44.6
   * - Hold slack at FF (ps)
     - +8.2
     - +8.2
     - +11.2
     - +9.8
   * - Clock latency, skew, port skew (ps)
     - 275, 23.2, 9.1
     - 233, 28.6, 12.5
     - 488, 23.0, 11.2
     - 448, 12.5, 7.4
   * - SLVT
     - 7,430 (13.1%)
     - 8,359 (17.1%)
     - 317 (2.7%)
     - 554 (4.9%)
   * - Static drop
     - 0.252%
     - 0.232%
     - 1.259%
     - 1.325%

Flat timing over both levels: setup +12.6 ps, hold +8.5 ps, 0 of 80 port
buses missed in each of the four contexts, least margins 102.0 ps late and
31.6 ps early (excerpt in ``excerpts/2026-12-23-flat-timing-1.1.txt``). Port
clocks stay within 25.2 ps of the partitions' mean at SS and 9.8 ps at FF.

In all, the four partitions and the top place 4 x 48,743 + 11,297 = 206,269
cells against 238,048 in 1.0 (-13%) and the requirements' estimate of
117,000. The partition's placed count stays above its derived floor of about
48,000 by the layout's own variation (run 8 placed 48,097 from the same
netlist), and above the estimate of 26,000 for the reasons in the census of
release 1.0: the fully used solver (16,684 placed), the storage of the window
units and the tracker, and a flop inverter for each flop that feeds logic.
The hold change removed 6,584 hold buffers, the front end's sharing 1,090
cells, and the flop inverters nothing (library-bound). Power fell by 0.1 mW at the partition
and 0.02 mW at the spine, since the hold buffers drew little and the SRAMs
draw 71% of the partition's power.

Pictures of run 9 (``make pictures``): `partition by unit
<../doc/images/ce_antenna_units.png>`_ (green solver, yellow tracker, cyan and
magenta the window units, red the descrambler, dark green the SRAMs, blue the
clock tree), `top by unit <../doc/images/kootenay_ce_units.png>`_, and the
partition's hold buffers `in 1.0 <../doc/images/ce_antenna_hold_1.0.png>`_ and
`in 1.1 <../doc/images/ce_antenna_hold.png>`_. The picture of 1.0's hold
buffers was drawn by ``scripts/picture.tcl`` on the layout of the census run.

The one ``make signoff`` from a clean checkout with an empty build folder,
and the release runs of both levels, are in the record "Release 1.1".
