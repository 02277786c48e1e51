First full pass of the full-rate derivative
===========================================

Run 27: both levels of the derivative with the readout change of commit
a273fe9, through ``make fr-signoff THREADS=8``: layout to GDS, the whole
``signoff run`` of ``ce_antenna_fr`` and then of ``kootenay_ce_fr``, and
the derivative's own checks. The partition's RTL and layout are those of
run 26. The sign-off took 20 minutes for the partition and 26 for the top.

The top's request path
----------------------

Run 26's top missed by 77.6 ps after global placement, on five endpoints
that all end the same path: ``hreq_index`` at the north edge, three
placement buffers down the spine, and the compare of the index against 3P
into the readout's request registers, which placement puts in the middle of
the spine to reach all four partitions. The derivative's die is 32 um taller
than release 1.5's, and release 1.5's top had +29.4 ps there. The derivative
now has its own readout, ``ce_readout_fr``, in which every request taken
while ``hword_ready`` is high goes to the partitions, and the compare runs in
the next cycle from registers of the request's own cycle. The capture still
replaces the word of an index at 3P or above with zeros, so the H words and
the latency of 6 are unchanged. A first version that kept the compare in the
request cycle, ahead of only ``served_pipe``, left the same path 69.2 ps
short, since placement put that register in the middle too.

.. list-table:: Top, setup at SS (ps)
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 27
     - Release 1.5 (run 25)
   * - global placement
     - -77.6
     - +6.7
     - +29.4
   * - placement (port buffers and electrical repair)
     - -99.6
     - -36.1
     - -3.4
   * - clock tree and repair
     - -77.6
     - -90.5
     - -53.0
   * - global route (overflow 0)
     - +26.1
     - +14.2
     - +36.0
   * - final (0 router violations)
     - +43.5, hold +7.7
     - +29.9, hold +5.1
     - +45.5, hold +8.9

After global placement the worst paths of run 27 are the LLR input leg
(+6.7 ps, 175 ps of wire from the north port to the first LLR register in
the east channel), and after the port buffers the LLR output leg (-36.1 ps,
127 ps of wire to the south edge), both within 5% of the period and both
closed by the repair behind the clock tree. The clock tree stage's figure
is that of one path, as in release 1.5, which the global route's repair
closes.

Sign-off
--------

Both levels ran whole. 27 of the 28 checks that apply passed at the
partition, and 27 of 30 at the top:

::

   SIGNOFF FAIL ce_antenna_fr (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL kootenay_ce_fr (not signed off): 27 passed; failed: gatesim, levels, record; not applicable: frozen, antenna, rebuilt, faults

- ``record`` fails at both levels because ``runs/signoff.csv`` has no row of
  the derivative yet. It is written with ``--record`` at the freeze run.
- ``levels`` at the top follows from the partition's verdict.
- ``gatesim`` at the top failed every run on the final netlist from the
  first random start, at 1 ns: the window FIFO check ``fifo_room`` in
  ``u_ant3``'s group-0 window unit fired before any reset had acted, since
  the partition's registered reset came up high with the FIFO count at its
  depth. The window unit's two checks now start at the first reset (commit
  e82a716), which changes no netlist of either product, and ``--only
  gatesim`` then passed 24 of 24.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``ce_antenna_fr``
     - ``kootenay_ce_fr``
     - Release 1.5
   * - setup at SS, func (ps)
     - +23.0
     - +21.3
     - +22.6 / +50.1
   * - hold at FF (ps)
     - +5.2
     - +5.7
     - +10.5 / +8.0
   * - die (um)
     - 128.736 x 213.300
     - 293.652 x 456.300
     - 119.232 x 197.640 / 274.644 x 424.440
   * - placed cells
     - 66,937
     - 12,574 (240,891 at all levels)
     - 48,938 / 12,334
   * - power on the workload (mW)
     - 42.90
     - 178.0 (spine 6.4)
     - 33.27 / 139.18
   * - IR drop (limit)
     - 0.14% (0.5%)
     - 0.95% (2.0%)
     - 0.211% / 0.779%
   * - lines / branches covered
     - 96.5% / 93.3%
     - 97.2% / 94.5%
     -
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 28 of 30 / 17 of 20
     -
   * - symbol_cycles, readout_cycles
     - 3,366, 825
     - 3,366, 825
     - 6,682, 825

The power is that of the derivative's workload, three 273-PRB symbols at
one RE a cycle on every stream, with each SRAM at its stated 2 mW. The
partition's 42.9 mW splits into 19.3 mW of SRAMs, 13.6 mW of the two solvers,
4.3 mW of the tracker, 1.9 mW of the front end and 2.2 mW of the windows
(``runs/census/27-ce_antenna_fr.txt``). The closure's power goals are to be
set from these figures.

The mutants' survivors and the new test that kills the top's survivor in
the solver are in the verification plan (Full-rate derivative, Surviving
mutants).

Own checks
----------

- Flat timing against the partition's budgets: no miss in func and shift at
  SS and FF, setup +5.8 ps and hold +5.7 ps at the worst, least late
  margin 99.1 ps (``u_ant0`` ``scan_in[6]``), least early margin 10.3 ps
  (``u_ant2`` ``hreq_valid``).
- Port clocks: the spine's legs lie 28.2 ps apart at SS against 30 ps
  allowed, the nearest of any run so far (release 1.5: 8.7 ps).
- Reset path on the derivative's tree: ``hword_valid``, ``hword_ready``,
  ``llr_out_valid`` and ``ring_out_valid`` meet the assertion requirement by
  at least 149.4 ps.
- Scan shift through all 8 and 36 chains, the reset X check, the spare
  checks (1,095 and 1,335 spares, reach within 15 um), SLVT 18.7% and 2.7%,
  and the floorplan and routed layout checks at both levels.
- The bench with delays named release 1.5's runs and failed. It now runs the
  derivative's own runs and cases (commit e44b3d8); its results are in the
  record of the freeze run.

Cells
-----

.. list-table:: Placed cells by kind (``scripts/census.tcl``, final)
   :header-rows: 1

   * - Kind
     - ``ce_antenna_fr``
     - ``kootenay_ce_fr``
   * - flops
     - 10,995
     - 2,401
   * - logic
     - 40,990
     - 1,833
   * - flop inverters, clock gates, ties
     - 5,538
     - 1,929
   * - clock, hold, port and repair buffers
     - 7,306
     - 5,043
   * - repair logic
     - 1,013
     - 33
   * - spares
     - 1,095
     - 1,335

By unit the two solvers hold 17,084 and 16,867 placed cells (26.7% and
27.5% SLVT), the tracker 12,561, the windows 6,464 and 6,385 and the front
end 3,710. The whole census of each level is in ``runs/census/``.

.. image:: ../doc/images/ce_antenna_fr_units.png
   :width: 300

Open
----

- Port clocks at SS are within 1.8 ps of their limit, and the partitions'
  hold at FF (+5.2 ps) and the least early budget margin (10.3 ps) are about
  half of release 1.5's.
- The bench with delays had not run on the derivative's own runs.
- ``record`` has no row of the derivative before the freeze run.
