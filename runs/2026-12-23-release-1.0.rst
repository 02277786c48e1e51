Release 1.0
===========

Run 6: ``make signoff THREADS=8`` from a clean checkout of commit 68c39d1, with
the build folder linked to an empty folder, then
``signoff run signoff/NAME.toml --release`` for both levels on that layout.
Release 1.0 is commit 68c39d1.

The make run rebuilt both levels from the RTL to GDS, the ECO stage included,
ran the whole sign-off of the partition and then of the top, and then the
project's own checks, in 40 minutes. Every figure of both sign-off reports
equals that of the recording runs on run 5 except the simulation time, so the
layout repeats exactly at eight threads, and ``record`` passes at both levels
against ``runs/signoff.csv``. The excerpts are in
``excerpts/2026-12-23-release-1.0.txt`` and, for flat timing,
``excerpts/2026-12-23-flat-timing-release.txt``. The layout pictures are
``doc/images/kootenay_ce.png`` and ``doc/images/ce_antenna.png``.

::

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat-timing: 4 sessions
   PASS port-clocks: 6 sessions

and with ``--release`` on the same layout::

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the views of both levels from the same checkout
(GDS, netlist, LEF, Liberty and SPEF of SS, TT and FF, and both modes'
constraints), with exit code 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - whole sign-off, ``ce_antenna``
     - SIGNOFF PASS, setup +22.3 ps, hold +8.2 ps, drop 0.252%, 57.5 mW
   * - whole sign-off, ``kootenay_ce``
     - SIGNOFF PASS, setup +46.3 ps, hold +11.2 ps, drop 1.259%, levels and
       goals pass
   * - SLVT share
     - 13.1% of 56,564 cells and 2.7% of 11,792
   * - floorplan and scan targets, both levels
     - pass, channel 5.568 um, supply pitch exact
   * - scan shift through every chain
     - 8 chains of 9,522 flops and 36 chains of 40,438 flops, none wrong
   * - reset from an unknown state
     - 12 control outputs known after ``rst_n`` of 32 cycles and
       ``ring_rst_n`` of 8
   * - flat timing, every budget in all four contexts
     - 0 misses, flat setup +14.0 ps and hold +9.1 ps
   * - clocks at the port registers
     - within 21.0 ps of the partitions' mean (limit 30 ps)
   * - testbench figures
     - ``symbol_cycles`` 6,682 (goal 6,800), readout 825 cycles (826),
       latencies 6 and 2 cycles on every transfer

The first recording run of the partition failed only ``record``, because the
pending list still held a row for that check and nothing failed under it. The
row was removed and the partition's run repeated before the top's recording
run, whose ``levels`` check reads the partition's verdict.

Not checked here: timing with the SRAM's own views (the kit's SRAM has a
typical view only, and its paths and power are estimates), and a netlist
simulation with cell delays.
