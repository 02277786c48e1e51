Release 1.2
===========

Run 16: ``make signoff THREADS=8`` from a clean checkout of tag v1.2 (commit
40c6812), with an empty build folder linked under a cache folder. It
synthesized and laid out both levels again, ran the whole sign-off of the
partition and then of the top, and then the project's own checks. The layout
came out equal to runs 14 and 15 to the cell (48,280 and 10,505 placed cells,
the same slack at every stage), so the figures of the record "Layout of
release 1.2" stand for it. Both levels' figures lay within 2% of
``runs/signoff.csv``, which the ``--record`` runs of runs 14 and 15 had
written. The power goals (partition at most 36.0 mW, top at most 150 mW)
were judged in the same runs.

.. code-block:: text

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   goals: ce_antenna 2 of 2 (power_mw=32.872, at most 36.0), kootenay_ce 4 of 4 (power_mw=137.03, at most 150)
   own checks: SLVT share, floorplan (stitched and routed), scan shift, reset X, flat timing (setup +14.0 ps,
   hold +6.2 ps, 0 of 80 port buses missed) and port clocks (within 10.9 ps) all PASS; make signoff exit 0
   after 50 minutes

``signoff run signoff/NAME.toml --release`` passed at both levels on the
build folder of runs 14 and 15, whose layout the clean run rebuilt to the
cell (SIGNOFF PASS, 29 checks for the partition and 30 for the top). The
verdict of every check of the clean run is in
``excerpts/2026-12-24-release-1.2.txt``, and those of the release runs in
``excerpts/2026-12-24-release-runs-1.2.txt``. CI
passed on tag v1.2 in a clean clone with an empty home folder (7 passed,
0 failed, 12.4 minutes).

The release holds 203,625 placed cells in all against 206,269 in 1.1, with
the partition at 48,280 (48,743) and the top at 10,505 (11,297), at 32.87 mW
a partition (57.41), 5.54 mW in the spine (5.67) and 137.03 mW in all
(235.30). The SRAM figures are estimates, since the SRAM's view is typical
only and charges its clock pin on every edge that reaches it.
