Census of release 1.1
=====================

Run: both levels rebuilt from commit 61dc670 (release 1.1, tag v1.1), which
gave run 9 again to the cell (48,743 and 11,297 placed cells, partition
57.405 mW at sign-off). The partition's run passed every check at sign-off.
The tables come from four scripts on its final databases and the sign-off
workload (three 273-PRB symbols, each followed by its 819-word readout,
23,408 cycles in 21,160 ns at TT):

- ``scripts/census.tcl``: cells, area and power by kind and unit, and hold
  buffers by class. `census/9-ce_antenna.txt <census/9-ce_antenna.txt>`_
  (from the record of release 1.1) and
  `census/9-kootenay_ce.txt <census/9-kootenay_ce.txt>`_ (new).
- ``scripts/clock_census.tcl``: SRAM clocks against the registers' at SS and
  FF, each corner in a session of its own, and registers by gate and unit with
  their power. `census/9-ce_antenna-clocks-ss.txt <census/9-ce_antenna-clocks-ss.txt>`_,
  `-ff <census/9-ce_antenna-clocks-ff.txt>`_ and the top's
  `census/9-kootenay_ce-clocks-ss.txt <census/9-kootenay_ce-clocks-ss.txt>`_,
  `-ff <census/9-kootenay_ce-clocks-ff.txt>`_.
- ``scripts/activity.py``: the RTL's enables on the same workload, with each
  bank's load share. `activity/1.1-ce_antenna.txt <activity/1.1-ce_antenna.txt>`_
  and `activity/1.1-kootenay_ce.txt <activity/1.1-kootenay_ce.txt>`_.

SRAM figures are estimates throughout. The SRAM's timing view is typical
only, and charges its clock pin on both edges whatever ``ce_in`` says.

Where the partition's power goes
--------------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Power (mW)
   * - SRAMs, Liberty (clock pins 23.82, leakage 1.03)
     - 8
     - 24.86
   * - SRAMs, 2 mW each as the specification counts
     -
     - 16.00
   * - Flops
     - 9,420
     - 6.32
   * - Clock buffers and gates
     - 816
     - 3.02
   * - Logic, flop inverters, repair and ties
     - 36,033
     - 7.10
   * - Hold and port buffers
     - 2,474
     - 0.11
   * - Sign-off total
     -
     - 57.41

The eight SRAM clocks run in every cycle. Each SRAM is accessed in 5.25% of
the workload's cycles (1,230 cycles: 615 writes and 615 reads; 1,224 for the
two banks of index 3), so 95% of the 23.82 mW of clock-pin power buys
nothing. At 2 x 1.345 pJ an access, the same 9,828 accesses cost 1.25 mW.

SRAM clocks against the registers
---------------------------------

Each SRAM is clocked by a copy of its nearest leaf buffer, placed beside the
pin. Arrival is the mean of early and late at the SRAM's clock pin, against
the mean of the partition's 9,420 registers (233.2 ps at SS, 139.9 ps at FF).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Driver
     - SS offset (ps)
     - SS slew (ps)
     - FF offset (ps)
     - ``ce_in`` setup at SS (ps)
     - Worst input hold at FF (ps)
   * - ``u_bank_g0_b0``
     - BUFx4
     - +28.5
     - 63.6
     - +17.7
     - 358.1
     - 18.1
   * - ``u_bank_g0_b1``
     - BUFx8
     - +5.7
     - 36.2
     - +3.8
     - 456.1
     - 15.0
   * - ``u_bank_g0_b2``
     - BUFx4
     - +34.6
     - 64.1
     - +18.5
     - 309.0
     - 18.5
   * - ``u_bank_g0_b3``
     - BUFx8
     - +15.6
     - 36.3
     - +9.3
     - 361.4
     - 14.4
   * - ``u_bank_g1_b0``
     - BUFx8
     - -55.5
     - 36.2
     - -28.9
     - 287.2
     - 24.6
   * - ``u_bank_g1_b1``
     - BUFx4
     - -26.9
     - 64.0
     - -18.6
     - 263.7
     - 18.1
   * - ``u_bank_g1_b2``
     - BUFx4
     - -78.7
     - 64.0
     - -47.3
     - 221.3
     - 39.6
   * - ``u_bank_g1_b3``
     - BUFx4
     - +29.6
     - 63.5
     - +15.8
     - 245.6
     - 27.9

The leaf that feeds an SRAM is the nearest one, so the SRAMs of group 1
sit up to 79 ps ahead of the registers at SS. ``ce_in`` has 221 ps or more
of setup at the SRAM, which is the room that a gate's enable can use.

Register gating
---------------

Of the partition's 9,420 flops, 6,637 sit behind the 90 clock gates and
draw 1.63 mW, and 2,783 run on the free clock and draw 4.20 mW, most of it
at their clock pins. By the RTL's enables, the free registers of the solver
and of the tracker's pipelines load in every cycle, so a gate saves nothing
there. The banks of 8 flops or more that load in at most half of the cycles
hold 813 flop-cycles of idle clock in every cycle:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated flops
     - Free flops
     - Free flops' power (mW)
     - Idle banks (load share)
   * - ``u_tracker``
     - 1,120
     - 1,667
     - 2.44
     - power 41%, start_terms, tag_entry 41%, residual_sum 11%, table_mask,
       hold_a/b 20%, settings and noise registers, b_re/b_im 20%
   * - ``u_solver``
     - 910
     - 593
     - 1.03
     - none (every free bank loads in every cycle)
   * - ``u_est_store``
     - 0
     - 154
     - 0.20
     - write_word and write_pair 21%
   * - ``u_descramble``
     - 611
     - 109
     - 0.16
     - seq_entry 35%, seq_tail 28%, seq_owed, re_count 42%
   * - ``u_window_g0``, ``u_window_g1``
     - 1,934 each
     - 79 each
     - 0.11 each
     - symbol_setting, symbol_prb, held_pair 11%, step 11%
   * - port registers
     - 128
     - 102
     - 0.15
     - none

Two gates are open in more than half of the cycles: ``u_solver.u_gate_sum``
(56 flops, 84%) and ``u_descramble.u_part_gate`` (72 flops, 84%).

The spine has 18 gates over 1,749 of its 2,354 flops. Its free flops draw
0.69 mW, and its idle banks (176 flop-cycles) are the ring master's transfer
and settings registers, the fan-out's active settings and RE counts, and the
readout's completion count. The LLR pipe's two gates are open in 75% of the
cycles.

The top by kind
---------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - Flops
     - 2,354
     - 858.1
     - 1.84
   * - Flop inverters
     - 1,873
     - 83.2
     - 0.07
   * - Clock buffers and gates
     - 207
     - 40.7
     - 1.05
   * - Hold buffers
     - 2,413
     - 150.8
     - 0.27
   * - Port buffers
     - 1,008
     - 92.6
     - 0.44
   * - Repair buffers and logic
     - 1,457
     - 144.0
     - 1.28
   * - Logic and ties
     - 1,985
     - 260.4
     - 0.72
   * - Placed cells (spine)
     - 11,297
     -
     - 5.67

The layout added 5,069 cells to the 6,234 of synthesis. Of the 2,413 hold
buffers, 1,563 are functional (888 chains), 774 are on port paths and 75 on
shift paths. Before repair at FF the functional class's worst end was
-18.9 ps, with 5 ends below zero and 704 below 20 ps, so nearly every
functional buffer pads a path that already meets hold up to the top's
15 ps margin.

Of the 1,064 spine flops with a hold buffer at D, 685 are launched by a
spine flop (485 within the readout, 160 within the LLR pipe, 31 within the
fan-out), 197 by a partition and 182 by a port. On the 685 the capture
clock is within 4 ps of the launch clock, so the partitions' clock offset is
not their cause. It is the margin. The functional class moved by -0.5 ps from
the placement estimate to the routed wires (21.6 to 21.1 ps), the port class
by -7.3 ps (31.0 to 23.7 ps). The partitions' registers were clocked 22.8 ps
ahead of the top's at SS after routing (31.7 ps after the tree).

What this gives 1.2
-------------------

The SRAM clocks come first: gated by their own accesses they would cost
about 1.25 mW instead of 23.82 mW, which takes the partition to about
35 mW. The idle register banks above come next, in the order of their
power. At the top, paths launched by the spine's own registers take the
8 ps margin of the shift class, and paths from the ports keep 15 ps.

Not checked here: the top's sign-off run of the rebuild was stopped after
its power and clock checks, since its layout equals run 9's to the cell and
run 9 passed every check.
