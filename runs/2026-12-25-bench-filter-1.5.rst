Bench with delays on release 1.5 with the corrected reset filter
================================================================

Run 29: the extra bench with the layout's delays, at SS and FF at both
levels, on the released layouts of release 1.5 (the partition and the
metal-fixed top, rebuilt from 1cea514 to the same final DEFs as run 25),
judged by the check of commit 40d0ad6.

Cause
-----

The check dropped every timing check violation in the two periods after any
edge of ``rst_n`` or ``ring_rst_n``, at any register. So a violation that a
register took from the release of stage 2, an ordinary ``clk`` path, could
not fail a run, and an edge of ``ring_rst_n`` opened 8 ns in which the core
domain's violations were dropped too. The reset runs, the point of the
check, were the runs that this affected: the 1.5 record's "52 of 52" counted
27 dropped lines in ``core_reset`` at the top at SS without naming them.

The check now excuses a violation near a reset edge only at a fall, at a
register or clock gate of the pin's own domain that the fall reaches through
the synchronizer's clear (the SDF session lists them, 244 for ``rst_n`` and
65 for ``ring_rst_n`` at the top, 1 for the partition's ``rst_n``), and at a
release only at the two flops of the pin's own synchronizer. Every excused
line is printed with its register, check and edge.

Result
------

::

   PASS netlist bench ss ff: 52 runs of the extra bench on ce_antenna and kootenay_ce in build, 2054 s
   pass   kootenay_ce ss  +test=core_reset +seed=16   5714 cycles 181.3 s, 2590 at start-up, 2 at synchronizers, 27 excused by a reset edge

All 52 runs pass. Only one run has excused lines, the same 27 that the old
check dropped: ``core_reset`` at the top at SS. All of them come within
0.72 ns of one of the two falls of ``rst_n`` that the run places a quarter
period before an edge (at 1366.170 and 3802.563 ns), at clock gates of
``u_re_fanout`` and at ``leg_rst_n``, ``re_count``, ``valid_pipe[4]`` and
``done_q[1]``, whose enables or next state the fall reaches within the
cycle. None comes after a release (1395.104 and 3831.497 ns), and no run
has a violation of the core domain near an edge of ``ring_rst_n``. The
lines are in ``runs/excerpts/2026-12-25-bench-filter-1.5.txt``.

.. list-table:: Lines near a reset edge, release 1.5's fixed top
   :header-rows: 1

   * - Run
     - Old check, dropped
     - New check, excused
     - New check, counted
   * - ``core_reset`` at SS
     - 27
     - 27, all at a fall
     - 0
   * - every other run
     - 0
     - 0
     - 0

So release 1.5's "52 of 52" stands with the corrected check. The check's
bad input (``make bench-delays-negative``, stage 2 of the core reset's
synchronizer 400 ps slower from its clock) fails the core reset run with 24
violations after the release (commit 40d0ad6). The derivative's freeze
layout was not run again, since the readout fix replaces its top; its new
top's runs are in the record of the readout fix.
