Layout of the one-solver partition and budgets that hold flat
==============================================================

Run 5: both levels laid out from synthesis at commit b8a1802, the flow's ECO
stage included, then the project's own checks and a whole sign-off of each
level. A clean ``make layout`` in an empty build folder gave the same DEF files
bit for bit, so the run repeats at a fixed thread count (8).

With one solver the partition's outline follows the synthesized 44,706 cells
at 53% starting utilization. After global placement, before any repair, the
worst slack was -36.0 ps, against -102.9 ps for the two-solver netlist, and
every stage after the clock tree met timing. The ECO stage found nothing to
repair on the routed database of either level, so it passed both on
unchanged. It was tried on forced misses: a hold miss of -14.6 ps was
repaired to +12.1 ps with 106 cells, and a setup margin raised to 30 ps was
reached by resizing 138 cells, both with no routing violation.

.. list-table:: Partition, stage by stage (ps, SS for setup, FF for hold)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
   * - global placement, before repair
     - -36.0
     - -274.1
     - -19.0
     - 46,540
   * - clock tree
     - +8.3
     - 0
     - +20.0
     - 55,856
   * - global route (overflow 0)
     - +10.8
     - 0
     - +12.8
     - 56,564
   * - route (0 violations)
     - +14.6
     - 0
     - +9.5
     - 56,564
   * - ECO and final
     - +14.4
     - 0
     - +9.5
     - 56,564

The top went from -44.7 ps after global placement to +55.0 ps after routing,
with hold at +12.4 ps, on the partition's timing views.

Budgets
-------

Flat timing of run 4 had two kinds of budget miss. Seven partition input
buses reached their pins at FF up to 9.1 ps before the early edge of 20 ps,
because the top's hold repair sees only the partition's timing view. The
early edge now sits at -10 ps, derived from a spine register clocked up to 30
ps before the mean with a clock-to-output of 21.8 ps, and the partition
closes its own input hold against it. The scan inputs had missed their shift
window by 135 to 285 ps, because chains 0 to 31 run from the top's pins
through the spine's buffers straight into the partitions and the partition's
window equalled the top's. Their windows now add 400 ps for the spine's leg,
in both modes. The budgets document derives every edge.

::

   PASS flat timing func ss: setup worst slack 14.0 ps, total 0.0 ps, 80 port buses of 4 copies,
        0 missed, least late margin 112.0 ps (u_ant0 scan_out[1]), 4 open, clear path 243.0 and 129.0 ps
   PASS flat timing func ff: hold worst slack 9.1 ps, total 0.0 ps, 80 port buses of 4 copies,
        0 missed, least early margin 25.1 ps (u_ant2 re_data[26]), 4 open, clear path 22.5 and 90.5 ps
   PASS flat timing shift ss: setup worst slack 7427.8 ps, ... 0 missed, least late margin 115.5 ps
   PASS flat timing shift ff: hold worst slack 9.1 ps, ... 0 missed, least early margin 25.1 ps

The four open rows are ``scan_mode`` of each copy, which nothing inside the
partition reads. The ``hword_ready`` clear path, from the south
``fft_sym_start`` pin to the ready register in the north band (198 um), has
243.0 ps of setup slack and 22.5 ps of hold slack.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 4 (two solvers)
     - Run 5 (one solver)
   * - partition die
     - 129.3 x 214.4 um (27,726 um2)
     - 119.9 x 198.7 um (23,833 um2, goal 25,500)
   * - partition cells placed, SLVT share
     - 73,392, 16.9%
     - 56,564, 13.1%
   * - partition setup and hold at sign-off
     - +20.6 and +15.3 ps
     - +22.3 and +8.2 ps
   * - top die, channel
     - 294.8 x 457.4 um (134,855 um2), 6.0 um
     - 276.0 x 425.5 um (117,464 um2, goal 128,000), 5.568 um
   * - flat setup and hold
     - +17.2 and +13.5 ps
     - +14.0 and +9.1 ps
   * - budget misses in flat timing
     - 7 input buses at FF, scan inputs in all four copies
     - none
   * - spine clock at the port registers against the partitions'
     - within 10.5 ps
     - within 21.0 ps (limit 30 ps)

The channel between the partition rows is now 5.568 um. The north-south pitch
must be a multiple of the partition's M6 strap pitch of 5.376 um, and with the
partition 198.72 um tall the next multiple would make the channel 10.944 um,
above the limit of 10 um. The LLR stages and the ring wires fit it.

Scan shift through every chain of both levels, the reset check from an
unknown state, the port clocks, the floorplan checks and the SLVT share pass
on this layout. Flat timing failed with 23 misses on a budget file tightened
on purpose, and scan shift failed on a broken chain.
