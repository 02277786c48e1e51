Release 1.4
===========

Run 22: ``make signoff THREADS=8`` from a clean checkout of commit 8692f18,
with an empty build folder linked under a cache folder. It synthesized and
laid out both levels of release 1.4, ran the whole sign-off of the partition
and then of the top, and then the own checks with the spare checks. The
final DEFs of both levels came out byte for byte equal to those of run 20,
so the figures of the record "Layout of release 1.4" stand for it. Each
level's figures lay within 2% of ``runs/signoff.csv``, which the record
runs of run 20 wrote before the release commit. The run took 68 minutes, on
a machine that ran the rehearsals and CI beside it.

.. code-block:: text

   SIGNOFF PASS ce_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   own checks: SLVT share (16.5% and 3.0%), floorplan and routed layout (every functional scan
   flop on a chain, every spare flop on none), scan shift through 36 chains, spare check of both
   levels (14.2 and 13.3 um against 15 um) and its run without a column of groups, reset X,
   flat timing (setup +14.5 ps, hold +10.0 ps, 0 of 80 port buses missed, least margins 102.3
   and 23.6 ps) and port clocks (within 10.8 ps) all PASS; make signoff exit 0

The clean checkout had no lock to compare with, so ``lock`` was not
applicable there. ``signoff run signoff/NAME.toml --release`` ran at both
levels on the build folder of this run, from a checkout of the same commit
beside the lock, where ``lock`` passed:

.. code-block:: text

   signoff run signoff/ce_antenna.toml --release
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/kootenay_ce.toml --release
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make meco-rehearsal THREADS=4`` then ran on the same build folder from
commit bc8c184. The flow and the rehearsal configurations are those of the
release commit. The commits after it change the scan and spare checks'
handling of a spare that a change has used, which the rehearsal showed to
be wrong (record "Metal-only rehearsal of release 1.4"), the rehearsals'
rows of ``runs/signoff.csv`` and documents. On the release's base layouts,
where no spare is used, the changed checks give the verdicts above.

.. code-block:: text

   SIGNOFF PASS ce_antenna_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce_meco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS meco-compare-negative: the compare failed on a layout with a moved spare
   PASS scan shift ce_antenna: 8 chains, 9421 flops, 59 spare flops apart
   PASS scan shift kootenay_ce: 36 chains, 40058 flops, 321 spare flops apart
   PASS flat-timing: 4 sessions
   PASS port-clocks: 6 sessions
   PASS spares ce_antenna: 900 spares in 60 groups, 17 used, reach limit 30 um over 12 kinds
   PASS spares kootenay_ce: 1230 spares in 82 groups, 24 used, reach limit 30 um over 12 kinds
   make meco-rehearsal exit 0, 58 minutes

Both rehearsals rebuilt the layouts of run 21 and passed ``frozen`` (0 cells
added, removed, moved or resized; 51 and 65 nets rerouted), ``goals``,
``equiv`` and ``record`` against the rows that run 21 wrote.

CI passed on commit 8692f18 in a clean clone with an empty home folder
(7 passed, 0 failed, 18.8 minutes on the loaded machine), and on commit
18baff5, after the checks' fix (7 passed, 0 failed, 13.4 minutes), with
coverage and mutants of both levels among its function checks. The verdict of every check
of the release's sign-off runs is in ``excerpts/2026-12-24-release-1.4.txt``.
Release 1.4 is commit 8692f18 (tag v1.4). Later commits are the checks'
handling of used spares, records and documents.
