Hold by class
=============

Run 7: both levels laid out from commit 0fd9bbb, which is the netlist of
release 1.0 with the hold change alone, against the census of release 1.0
(run 6). Power is sign-off's on its workload at TT, slack sign-off's at SS
(setup) and FF (hold); the census tables are in
`census/7-ce_antenna.txt <census/7-ce_antenna.txt>`_ and
`census/7-kootenay_ce.txt <census/7-kootenay_ce.txt>`_.

Cause
-----

87% of the partition's hold buffers sat on shift paths, from one scan flop's
QN straight to the next flop's SI. Such a path meets hold by 11 to 20 ps on
its own when both flops hang on one clock leaf, and the repair's margin of
20 ps padded nearly every one. The chains were stitched after global
placement, before the tree existed, so one chain in two steps also crossed
between leaves often. The layout's timer already credits clock reconvergence
pessimism on these paths (11 to 19 ps on the worst of them), so the margin,
not missing credit, was the cause.

Fix
---

The tree stage stitches every chain again once the tree is built, in the
same order rule as before but grouped by clock leaf, so a shift path crosses
leaves only between groups (463 crossings among 9,522 flops). The hold repair
then runs by class: first with the SI checks switched off, to the margin of
20 ps that functional, port and SRAM paths keep, and then with them on, to
8 ps for the shift class. Before repair, with the chains in leaf order, the
worst same-leaf shift path met hold by 11.4 ps. From the estimate to the
routed wires the shift ends moved by -4 ps at the first percentile, which the
ECO stage after routing covers where it is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 1.0
     - Partition, run 7
     - Top, 1.0
     - Top, run 7
   * - Placed cells
     - 56,564
     - 50,210
     - 11,792
     - 11,217
   * - Hold buffers
     - 8,811
     - 1,948
     - 3,039
     - 2,489
   * - of them on shift paths
     - 7,645
     - 337
     - 1,354
     - 56
   * - Standard-cell area (um2)
     - 8,191.5
     - 7,833.9
     - 
     - 
   * - Power (mW)
     - 57.51
     - 57.55
     - 5.69
     - 5.66
   * - Setup slack at SS (ps)
     - +22.3
     - +22.7
     - +46.3
     - +33.2
   * - Hold slack at FF (ps)
     - +8.2
     - +8.1
     - +11.2
     - +10.5
   * - Clock latency, skew, port skew (ps)
     - 275, 23.2, 9.1
     - 276, 22.3, 7.7
     - 488, 23.0, 11.2
     - 484, 23.5, 12.9
   * - SLVT
     - 7,430 (13.1%)
     - 7,160 (14.3%)
     - 317 (2.7%)
     - 371 (3.3%)

The partition lost 6,354 placed cells, 6,863 of them hold buffers, and the
repair spent 554 more setup buffers, since fewer hold buffers now sit on a
QN net ahead of a functional load. Power stayed level: the hold buffers drew
0.22 mW and now 0.06 mW, and the repair buffers 0.92 mW and now 1.21 mW.

At the top the shift class fell from 1,354 to 56, but the functional and port
classes rose from 1,304 to 2,417 buffers. The top's tree balances its port
registers against the partitions' insertion delay, and after the tree the
partitions of run 7 were clocked 34.7 ps later than the top's own registers
(27.9 ps in run 6), which the hold repair then made up at the partition legs. Flat timing
of this run was not taken; the release layout of 1.1 is judged in full.
