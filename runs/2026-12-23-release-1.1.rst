Release 1.1
===========

Run 10: ``make signoff THREADS=8`` from a clean checkout of commit 80d4c3d,
with an empty build folder linked under a cache folder. It synthesized and
laid out both levels again, ran the whole sign-off of the partition and then
of the top, and then the project's own checks. The layout came out equal to
run 9 to the cell (48,743 and 11,297 placed cells, the same slack at every
stage), so the figures of run 9 in the record "Layout of release 1.1" stand
for it. Both levels' figures lay within 2% of ``runs/signoff.csv``, which
the ``--record`` runs of run 9 had written.

.. code-block:: text

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: SLVT share, floorplan, scan shift, reset X, flat timing (setup +12.6 ps, hold +8.5 ps, 0 of 80 port buses missed) and port clocks all PASS; make signoff exit 0 after 52 min 54 s

``signoff run signoff/NAME.toml --release`` passed at both levels on the
build folder of run 9 (SIGNOFF PASS, 29 checks for the partition and 30 for
the top); the verdict of every check is in
``excerpts/2026-12-23-release-1.1.txt`` and those of the record runs in
``excerpts/2026-12-23-signoff-1.1.txt``. CI passed on commit 80d4c3d in a
clean clone with an empty home folder (7 passed, 0 failed, 12.8 minutes).

The release holds 206,269 placed cells in all against 238,048 in 1.0, with
the partition at 48,743 (56,564) and the top at 11,297 (11,792), at 57.41 mW
a partition (57.51) and 5.67 mW in the spine (5.69). What stays above the
requirements' estimates, and why, is in the census of release 1.0 and the
record of the layout.
