Synthesis with one solver
=========================

Run: the partition synthesized at the slow corner from commit f48061b, with
one ``ce_solver`` serving both CDM groups, against the same flow on the
two-solver RTL of commit a650436, which the first layout used.

The first layout put the partition at 59,946 cells synthesized and 73,392
placed, so the top would hold about 300,000 placed cells against the 117,000
of the requirements. The solvers were the largest units, and the requirements
accept one solver at half the RE rate, so the partition now has one. The RTL
was reopened for that reason alone. The solver carries a group tag with each
window, an arbiter in ``ce_antenna`` offers the two groups' windows in turn,
and the front end ignores an RE above the legal rate of one in two cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, two solvers
     - Area (um2), two solvers
     - Cells, one solver
     - Area (um2), one solver
   * - ``u_solver_g0``, ``u_solver_g1`` / ``u_solver``
     - 31,706 (15,853 each)
     - 4,198.4
     - 15,622
     - 2,081.8
   * - ``u_tracker``
     - 12,249
     - 1,870.9
     - 12,767
     - 1,910.0
   * - ``u_window_g0``, ``u_window_g1``
     - 11,321
     - 1,899.4
     - 11,388
     - 1,905.2
   * - ``u_descramble``
     - 3,374
     - 506.3
     - 3,361
     - 504.5
   * - ``u_est_store`` (with the eight SRAMs)
     - 799
     - 5,613.8
     - 780
     - 5,612.0
   * - port registers, arbiter and read gate
     - 497
     - 80.4
     - 788
     - 113.8
   * - ``ce_antenna`` in all
     - 59,946
     - 14,169.0
     - 44,706
     - 12,127.4

The partition lost 25% of its cells. The solver is now a third of the
partition and the tracker a little over a quarter. The arbiter's window
multiplexer adds about 290 cells at the top of the partition. Synthesis
estimates that the clock is missed by 14 ps with the layout's wires, against
13 ps before.

After global placement and before any repair, at SS with scan flops, clock
gates, OCV and uncertainty in, the worst slack is -36.0 ps (TNS -274 ps),
against -102.9 ps for the two-solver netlist, which is within the 5% of the
period that the plan allows there. All of the 20 worst endpoints lie in the
solver: the Newton step of its reciprocal (-36.0 ps, a register that drives
15 loads into six carry-save stages), the phase-selected operand multiplexers
(-13.9 ps) and a partial-product tree of the slope numerator (-12.9 ps). Each
closes in the layout's repair without an RTL change.

The planned partition size becomes the synthesized 44,706 cells. At 53% of
the core the outline is 119.9 x 198.7 um (23,833 um2), against the goal of
25,500 um2.
