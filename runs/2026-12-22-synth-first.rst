First synthesis of both levels
==============================

Run: both levels synthesized at full size from commit 3bb463e at the slow
corner, LVT, RVT and SLVT mixed, registers kept.

The partition came out at four times its planned size. The two LDL solvers
alone were three quarters of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Worst slack (ideal clocks)
   * - ``u_solver_g0``, ``u_solver_g1``
     - 38,964 each
     - -274 ps
   * - ``u_tracker``
     - 12,949
     - -112 ps
   * - ``u_window_g0``, ``u_window_g1``
     - 5,428 and 5,434
     - -60 ps
   * - ``u_descramble``
     - 3,396
     - -101 ps
   * - ``u_est_store`` (without the SRAMs)
     - 792
     - +300 ps
   * - ``ce_antenna`` in all
     - 106,424
     -
   * - ``kootenay_ce`` (partitions as black boxes)
     - 6,093
     - +2 ps

The size check allows 1.5 times the planned ceiling of 52,000 cells in the
synthesized netlist, so 78,000. The plan's estimate of 26,000 had counted the
solver's multipliers but not the registers that hold a solve in flight: an LDL
with four dependent pivot reciprocals needs 48 cycles from window to estimate,
so twelve solves are in flight at one window every four cycles, and each
solver held 5,317 registers. In this library each register also costs an
inverter and an enable multiplexer.

Cause and fix
-------------

Measuring each port's slope from the middle of its window makes the normal
matrix split exactly into two 2x2 blocks, whose closed-form solves need two
independent reciprocals and no chain of pivots. The same centring gives the
unregularized explained energy in closed form over one constant per cut and
mask. Counting the residual on even windows only halves that path's rate. A
second revision of the LDL solver with clock gating by phase reached 26,080
cells; the block solver reached 15,494 cells with a latency of 13 cycles.
The specification and the review table record the change.

.. list-table::
   :header-rows: 1

   * - Solver
     - Cells
     - Registers
     - Latency
   * - LDL, first
     - 37,948
     - 5,317
     - 48
   * - LDL, clock-gated
     - 26,080
     - 4,351
     - 45
   * - centred blocks
     - 15,494
     - 1,497
     - 13

The spine came out at 6,093 cells against its estimate of 13,000. Nothing was
added to reach a size.
