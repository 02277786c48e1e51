Front end at the half RE rate
=============================

Run: the partition synthesized at the slow corner from commit d8ac794 (the
RTL of release 1.0 with the two sharing changes), against commit 3a7ea40.

The RTL was reopened for the reason in the census of release 1.0: the
descrambler and the tracker were sized for one RE a cycle, and since the
one-solver revision each stream carries at most one RE in two cycles. The
rate rule keeps an accepted RE in the descrambler's first stage for two
cycles, so one squarer and one negator now serve I in the first cycle and Q
in the second, and I^2 + Q^2 is summed as soon as Q^2 is formed. In the
tracker the setting times noise product takes one 16 x 8 multiplier, the
noise bytes in turn. Each change was reviewed case by case before it went in
(Kootenay-CE design review, section Review of the release 1.1 sharing).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 1.0
     - Cells, 1.1
   * - ``u_descramble``
     - 3,361
     - 2,679
   * - ``u_tracker`` (with its reciprocal)
     - 12,767
     - 12,360
   * - ``u_window_g0``, ``u_window_g1``
     - 5,699 and 5,689
     - unchanged
   * - ``u_solver``
     - 15,622
     - unchanged
   * - ``u_est_store``
     - 780
     - 780
   * - port registers, arbiter and read gate
     - 787
     - 786
   * - ``ce_antenna``
     - 44,706 (12,127.4 um2)
     - 43,616 (11,992.3 um2)

The registers went from 9,522 to 9,420. Synthesis estimates the clock missed
by 13 ps with the layout's wires, against 14 ps before. The descrambler's
worst endpoint is now the squarer's partial products (-75 ps in the unit's
ideal-clock figure), which layout closes.

Not shared, and why: the tracker's power squares, scaling multiplier and
reciprocal lie on the start-term path, whose latency sets the wait at every
symbol's start (review finding R5-2), and the window units' adders are 21 to
22 bits with two or three operands, so a shared operand multiplexer would
cost about what it saves and would offer every window a cycle later. The
solver takes a window every cycle at the fastest legal rate.

Every run of the locked bench passes at both levels, with symbol_cycles 6,682
and readout 825 as in 1.0, and the window monitor's highest fill is 3 of 6 as
before.
