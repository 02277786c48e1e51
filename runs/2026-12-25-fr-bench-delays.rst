Bench with delays on the derivative's current layout
====================================================

Run 33: ``make fr-bench-delays`` in full on the derivative's current layout,
the partition of run 27 and the top of run 31, judged by the check of commit
40d0ad6. The build folder is the one of run 31; every input it was stamped
with matches commit 1a77372, and the SDFs of both levels at SS and FF were
not written again. Run 31 had run 22 of the 56 runs on this layout.

What ran
--------

Every run of the derivative's extra bench but the two rows, whose 273-PRB
symbols at one RE a cycle ``back_to_back`` repeats: 14 runs, each at SS and
FF on the final netlists of both levels, 56 in all, 8 at a time on an
otherwise idle machine.

::

   PASS netlist bench ss ff: 56 runs of the extra bench on ce_antenna_fr and kootenay_ce_fr in build, 3663 s

.. list-table:: Runs with delays, each at SS and FF at both levels
   :header-rows: 1

   * - Run
     - Cycles
     - Longest of its four (s)
   * - ``completion_tie``
     - 23,756
     - 892.5
   * - ``back_to_back``
     - 22,004
     - 1,889.8
   * - ``late_extra``
     - 13,796
     - 815.4
   * - ``arrival``
     - 10,517
     - 614.3
   * - ``second_start``
     - 7,079
     - 394.3
   * - ``abandon`` (seeds 3 and 4)
     - 5,557 and 5,566
     - 286.6
   * - ``after_re_reset``
     - 5,331 (5,323 at the top)
     - 467.0
   * - ``core_reset``
     - 4,613
     - 252.4
   * - ``after_re_abandon``, with and without ``+short=24``
     - 4,566
     - 245.7
   * - ``ring_reset``
     - 3,699
     - 181.9
   * - ``after_re_start``
     - 2,513
     - 145.7
   * - ``six_pair``
     - 1,575
     - 39.6

Result
------

All 56 runs pass. Each leaves unapplied only the interconnect delays from
its level's output buffers to its ports (158 in the partition, 760 at the
top, up to 5.74 ps), as the check demands. Violations in the first two
cycles (2,572 in the partition and 3,025 at the top at SS, none at FF) and
at the first stage of a synchronizer (up to 9 a run at the top) are set
aside as Kootenay-CE verification, Judging a run, describes.

Six lines are excused, all at SS at the top and all in the two cycles after
a fall of ``rst_n``; none comes after a release, and no run has a core
violation near an edge of ``ring_rst_n``:

.. list-table:: Excused lines
   :header-rows: 1

   * - Run
     - Lines
     - Register, check
     - Fall of ``rst_n``
   * - ``after_re_reset``
     - 2
     - ``u_ring_master.holds_settings``, hold at 1,345.184 ns
     - 1,344.888 ns
   * - ``core_reset``
     - 4
     - clock gates of legs 1 and 3 of ``u_re_fanout``, setup at 3,062.638 and
       3,062.626 ns
     - 3,062.187 ns

They are the six lines that run 31 excused in the same runs. The rows
(``row`` and ``row_read``) did not run with delays on any layout of
the derivative, and the TT corner is not simulated. The lines are in
``runs/excerpts/2026-12-25-fr-bench-delays.txt``.
