Release 1.6
===========

Run 32: ``make signoff THREADS=4`` from a clean checkout of commit a5af508
(tag v1.6), with an empty build folder linked under a cache folder, and
``signoff run --release`` for both configurations from a checkout of the
same commit beside the lock.

The clean checkout built both levels from the RTL to the same final DEFs as
run 30 (byte for byte; the GDS files differ only in their header's date)
and gave:

::

   SIGNOFF PASS ce_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed at both levels against the rows that run 30 wrote, and
the top's ``levels`` read the partition's passing run. The figures equal
run 30's. The clean checkout has no lock beside it, so ``lock`` was not
applicable there.

make signoff then started its own checks at four simulation jobs. To finish
within the session they were stopped after the scan shift of the top, and
``make -k own-checks THREADS=4 DELAY_JOBS=8`` ran all of them again in the
same checkout, which runs the same targets with twice the simulation jobs:

::

   PASS: SLVT share 16.5% of 48938 cells, limit 25%
   PASS scan shift ce_antenna: 8 chains, 9420 flops, 60 spare flops apart, 2388 shift cycles, simulation 1.3 s, total 5.5 s
   PASS spares ce_antenna: 900 spares in 60 groups, 0 used, 92.7 um2 (1.21% of standard cells), reach limit 15 um over 12 kinds, 4.1 s
   PASS: SLVT share 3.1% of 12367 cells, limit 25%
   PASS scan shift kootenay_ce: 36 chains, 40057 flops, 322 spare flops apart, 2388 shift cycles, simulation 2.2 s, total 11.0 s
   PASS spares kootenay_ce: 1230 spares in 82 groups, 0 used, 126.7 um2 (7.15% of standard cells), reach limit 15 um over 12 kinds, 3.3 s
   PASS spare-check-negative: the spare check fails on both levels without a column of groups
   PASS reset X check: 12 control outputs, rst_n 32 clk and ring_rst_n 8 ring_clk cycles, judged from 4 cycles after release for 2000 idle clk cycles, simulation 2.1 s, total 6.0 s
   PASS flat timing func ss: setup worst slack 14.5 ps, total 0.0 ps, 80 port buses of 4 copies, 0 missed, least late margin 113.2 ps (u_ant3 hpart_data[67]), 4 open, clear path 135.7 and 137.3 ps
   PASS flat timing func ff: hold worst slack 10.6 ps, total 0.0 ps, 80 port buses of 4 copies, 0 missed, least early margin 16.9 ps (u_ant2 re_valid), 4 open, clear path 47.8 and 83.2 ps
   PASS port-clocks: 6 sessions
   PASS reset-path: 1 sessions
   PASS netlist bench ss ff: 56 runs of the extra bench on ce_antenna and kootenay_ce in build, 2591 s
   PASS bench-delays-negative: the core reset run fails on a release 400 ps late
   EXIT 0 after 2927 s

``signoff run --release`` from the checkout beside the lock:

::

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed (exit 0 after 2,927 s), with the floorplan and
routed-layout checks of both levels, whose lines are not repeated here. The
bench with delays passed 56 of 56 runs with the same 8 excused lines as run
30, and its negative run failed ``core_reset`` as it must. The ``fail`` and
``FAIL`` lines in the log are those of the negative runs (the spare check
without a column of groups, and the late release).

The lines are in ``runs/excerpts/2026-12-25-release-1.6.txt``.

CI ran on aaf6277 in a clean checkout with an empty home folder and passed
(9 passed, 0 failed, 1,917 s on a loaded machine); the commits after it
change records, documents and the record rows only.
