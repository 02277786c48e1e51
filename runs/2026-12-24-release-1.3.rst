Release 1.3
===========

Run 19: ``make signoff THREADS=8`` from a clean checkout of commit 5e9fc15,
with an empty build folder linked under a cache folder. It synthesized and
laid out both levels of release 1.2 again, built the functional ECO on the
routed top (patched synthesis, compare by register, ECO stage, fill, final
views and GDS), ran the whole sign-off of the partition, of the 1.2 top and
of the ECO's top, and then the own checks on the partition and the ECO's top.
The final DEFs of all three came out byte for byte equal to those of runs 14,
15 and 18, so the figures of the records "Layout of release 1.2" and
"Functional ECO of release 1.3" stand for it. Each level's figures lay within
2% of ``runs/signoff.csv``. The run took 83 minutes.

.. code-block:: text

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kootenay_ce_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: SLVT share, floorplan (stitched and routed, every chain on its clock), scan shift,
   reset X, flat timing (setup +14.0 ps, hold +6.2 ps, 0 of 80 port buses missed), port clocks
   (within 10.9 ps), status latency (5 cycles on both tops) and the extra bench on both tops'
   netlists all PASS; make signoff exit 0

The ECO's top passes ``frozen`` against the routed top of 1.2 and its goals
(165 cells added, 41 removed, 300 nets rerouted, power 137.08 mW), and
``levels`` on the partition's run. ``signoff run signoff/NAME.toml
--release`` passed for the partition and for the ECO's top on the build
folder of this run. The verdict of every check of the run is in
``excerpts/2026-12-24-release-1.3.txt``. CI passed on commit 5e9fc15 in a
clean clone with an empty home folder (8 passed, 0 failed, 14.9 minutes),
with the ECO's function checks among them. Later commits are documents and
records only.

.. code-block:: text

   signoff run signoff/ce_antenna.toml --release
   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/kootenay_ce_eco.toml --release
   SIGNOFF PASS kootenay_ce_eco: 31 passed; not applicable: antenna, rebuilt, faults
