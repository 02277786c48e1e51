Census of release 1.0
=====================

Run: the layout of both levels rebuilt from commit 3a7ea40 (the RTL and flow
of release 1.0, commit 68c39d1), which gave run 6 again to the cell, and
``scripts/census.tcl`` on its final databases, with power from the sign-off
workload (``signoff run ... --only power``) at TT. The full tables are in
`census/1.0-ce_antenna.txt <census/1.0-ce_antenna.txt>`_ and
`census/1.0-kootenay_ce.txt <census/1.0-kootenay_ce.txt>`_.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Partition cells
     - Area (um2)
     - Power (mW)
     - Top cells
     - Area (um2)
     - Power (mW)
   * - Flops
     - 9,522
     - 3,472.2
     - 6.32
     - 2,354
     - 858.1
     - 1.95
   * - Flop inverters (input on a flop's QN)
     - 4,368
     - 204.9
     - 0.43
     - 1,496
     - 66.9
     - 0.06
   * - Clock buffers and gates
     - 694
     - 152.1
     - 3.09
     - 240
     - 44.9
     - 1.12
   * - Hold buffers
     - 8,811
     - 525.5
     - 0.22
     - 3,039
     - 189.5
     - 0.23
   * - Port and other repair buffers
     - 2,976
     - 245.6
     - 1.10
     - 2,363
     - 223.2
     - 1.51
   * - Logic
     - 30,193
     - 3,591.2
     - 5.48
     - 2,300
     - 287.1
     - 0.82
   * - SRAMs
     - 8
     - 5,617.9
     - 24.86 (+16.0 stated)
     - 
     - 
     - 
   * - Placed cells
     - 56,564
     - 
     - 57.51
     - 11,792
     - 
     - 5.69

Taps, fill and decap are not placed cells and are left out. The partition's
SRAMs draw 40.9 mW with the 2 mW a SRAM that sign-off adds to their Liberty
figures, so its logic and clock take 16.6 mW, of which 3.1 mW in the clock.
The top's figure is the spine alone, since the partitions' timing views carry
no power.

By unit (partition)
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed cells
     - Area (um2)
     - SLVT
     - Power (mW)
   * - ``u_solver``
     - 17,404
     - 2,341.1
     - 4,545 (26.1%)
     - 7.13
   * - ``u_tracker``
     - 15,815
     - 2,332.9
     - 1,720 (10.9%)
     - 4.73
   * - ``u_window_g0``, ``u_window_g1``
     - 7,853 and 7,904
     - 2,491.6
     - 772
     - 1.54
   * - ``u_descramble``
     - 4,187
     - 623.0
     - 241
     - 1.29
   * - ``u_est_store`` (SRAMs apart)
     - 1,395
     - 168.1
     - 12
     - 25.32
   * - port registers, arbiter and cells that drive several units
     - 2,006
     - 234.9
     - 140
     - 1.49

Cells that the layout added count with the unit that they drive. The solver
holds 61% of the partition's 7,430 SLVT cells (13.1% of the placed cells).
Without the hold buffers and flop inverters the share would be 19%, so the
repair now gets a cap of a quarter of the placed cells.

Hold buffers by class
---------------------

A class is named by where a chain of hold buffers ends. "Before repair" is
the hold slack at FF with that class's buffers taken out, on placement
estimates. The routed figure is the layout timer's on the extracted wires;
sign-off's worst hold of the partition was +8.2 ps (an SRAM input), of the
top +11.2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Buffers
     - Routed worst (ps)
     - Before repair: worst (ps)
     - Ends under 0
     - Ends under 20 ps
   * - partition
     - shift (QN to the next SI)
     - 7,645
     - +18.9
     - -4.8
     - 32
     - 7,467
   * - partition
     - functional
     - 638
     - +22.7
     - -1.1
     - 1
     - 351
   * - partition
     - port inputs
     - 164
     - +20.3
     - -37.8
     - 84
     - 86
   * - partition
     - SRAM inputs
     - 343
     - +19.5
     - +3.2
     - 0
     - 41
   * - top
     - shift
     - 1,354
     - +17.8
     - +0.9
     - 0
     - 1,350
   * - top
     - functional
     - 786
     - +20.7
     - -21.1
     - 2
     - 246
   * - top
     - port inputs
     - 518
     - +13.8
     - -38.9
     - 125
     - 133
   * - top
     - output ports
     - 368
     - +49.9
     - +23.2
     - 0
     - 0

The largest class by far is the shift paths: 87% of the partition's hold
buffers sit between one scan flop's QN and the next flop's SI, and nearly all
of them were put in for the repair's margin of 20 ps, not for a miss. Of the
7,623 shift ends, 32 miss hold without their buffers. The chains were
stitched before the tree, by placement within each clock gate's group, so
neighbours in a chain often sit under different clock leaves.

The layout's timer does credit clock reconvergence pessimism on hold checks.
The worst shift paths get 11 to 19 ps and the worst functional path 21 ps,
port inputs get none, and the report of the tree stage shows the credit line
(-19.6 ps on the worst path after the tree). The message that the timer takes
the derates over the whole clock path without that credit comes from
``report_clock_skew`` alone, so the repair's margin was not inflated by
missing credit, and the plan's remedy for that (a lower margin where credit
is large) was not needed. The cause is the margin applied to paths that meet
hold by 11 to 20 ps on their own.

Flop inverters
--------------

Of the 9,297 ``INVx1`` cells that synthesis gives the partition, 4,708 sit
behind a flop (the rest behind full adders, whose outputs are inverted too,
and other logic). Of those, 1,650 feed only flop D pins (copy paths, which
the register polarity rule keeps), 2,597 feed logic only, and the rest feed
ports, SRAMs or both logic and flops. The record of the synthesis trials
(`Flop inverters in synthesis <2026-12-23-synth-inverters.rst>`_) explains why
the logic-only ones stay.

Floor by unit
-------------

At unchanged function a unit's floor is its storage and its fully used
arithmetic. The solver takes a window every cycle at the fastest legal rate
and has no idle cycle to share. The window units are mostly their six-pair
FIFO and seven-pair delay line (1,442 flops each side), whose adders are too
narrow to be worth a shared operand multiplexer. The tracker's start-term
path sets the wait at each symbol's start, which the window FIFOs absorb
(review finding R5-2), so only its setting-times-noise product could be
shared. The descrambler's squarer and negator can take the two cycles of an
RE. That gives a synthesized floor of about 43,600 cells for the partition,
and about 48,000 placed with the tree, the repairs and the hold buffers that
real misses need, against the requirements' estimate of 26,000. The solver
alone is 15,622 cells and the flops 9,420, so the estimate is not reachable
at this function.
