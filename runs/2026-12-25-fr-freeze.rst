Freeze run of the full-rate derivative
======================================

Run 28: the derivative's layout of run 27 judged again at its RTL freeze
(commit e82a716, the repository at e1cd182), with ``signoff run --record``
at both levels at 8 threads, the extra bench with the layout's delays on the
derivative's own runs, and release 1.5 rebuilt from the same checkout. The
window checks of e82a716 change no netlist, so the layout is that of run 27.

Sign-off
--------

::

   SIGNOFF PASS ce_antenna_fr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kootenay_ce_fr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels pass every check that applies, the goals of 3,400 symbol cycles
and 826 readout cycles included, and ``record`` is not judged in a run that
writes the rows. The record rows of both levels are in ``runs/signoff.csv``.
The top's
simulation from random registers, which failed in run 27 before the window
checks waited for a reset, passes 24 of 24, and its ``levels`` check reads
the partition's passing run. The figures are those of run 27 (setup +23.0
and +21.3 ps at SS, hold +5.2 and +5.7 ps at FF, 42.90 and 178.0 mW, IR drop
0.14% and 0.95%).

Extra bench with delays
-----------------------

``make fr-bench-delays`` runs the derivative's extra bench on the final
netlists of both levels with the layout's delays at SS and at FF: every run
but the two rows, whose 273-PRB symbols at one RE a cycle the
``back_to_back`` run repeats (six symbols, 22,004 cycles). All 48 runs
passed in 58 minutes at 6 jobs, and the ``six_pair`` run, added with the
mutant answers, passed alone at both corners and levels:

::

   PASS netlist bench ss ff: 48 runs of the extra bench on ce_antenna_fr and kootenay_ce_fr in build, 3487 s
   PASS netlist bench ss ff: 4 runs of the extra bench on ce_antenna_fr and kootenay_ce_fr in build, 54 s

.. list-table:: Runs with delays, each at SS and FF at both levels
   :header-rows: 1

   * - Run
     - Cycles
   * - ``back_to_back``
     - 22,004
   * - ``late_extra``
     - 13,796
   * - ``arrival``
     - 10,517
   * - ``second_start``
     - 7,079
   * - ``abandon`` (seeds 3 and 4)
     - 5,566 and 5,557
   * - ``after_re_reset``
     - 5,331 (5,323 at the top)
   * - ``after_re_abandon``, with and without ``+short=24``
     - 4,566
   * - ``core_reset``
     - 4,613
   * - ``ring_reset``
     - 3,699
   * - ``after_re_start``
     - 2,513
   * - ``six_pair``
     - 1,575

As in release 1.5, each run leaves unapplied exactly the interconnect delays
from each level's output buffers to its ports (158 in the partition, up to
5.0 ps, and 760 at the top, up to 1.0 ps), none on a clock or a reset. The
two rows, about 55,000 and 108,000 cycles, did not run with delays.

Release 1.5
-----------

From a clean clone of e1cd182 with an empty build folder, ``make THREADS=4
build/ce_antenna/final.def build/kootenay_ce/final.def
build/reset/kootenay_ce/final.def`` took 405 s, and ``cmp`` found the
synthesis netlists and final DEFs of both levels and the final DEF of the
fixed top equal to those of release 1.5's release run (run 25). CI passed on
5f93e28 with the derivative's function checks, 10 of 10 steps in 1,134 s.
