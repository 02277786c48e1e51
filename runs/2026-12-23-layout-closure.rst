Layout closure of both levels
=============================

Run: both levels rebuilt from synthesis with the flow of commit 39be836, then a
whole sign-off run of each.

The first whole sign-off of the partition had failed hold in shift mode at FF
by 3.9 ps and the partition's drop share (0.589% against 0.5%). The flow now
repairs hold with the shift constraints after the functional repair, and the
partition's grid carries more current into the ends of the SRAM rows. The top
needed its clock tree balanced against the partitions' insertion delay, the
LLR input leg shortened (it missed by 10.6 ps at one stage of the work), and
M9 straps under bumps on a 50 um grid for each rail, whose feed points the
top's drop check now reads from its configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition hold, shift, FF
     - -3.9 ps
     - +15.3 ps (worst of all modes)
   * - partition setup, SS
     - +24.0 ps
     - +20.6 ps
   * - partition drop
     - 0.589%
     - 0.313%
   * - top setup, SS (on the partition's views)
     - -10.6 ps
     - +19.4 ps
   * - top drop, with the partitions at their own 66.3 mW each
     - not run
     - 1.347%

The partition's whole run then passed every check but ``record``. In the top's
whole run every check that had finished when this record was written passed
(among them slack, clocks, crossings, power, ir, coverage and gatesim) except
``lvs``: the GDS placed the two mirrored partitions at other places than the
database, because the GDS merge handled their orientation wrongly.

::

   FAIL  lvs          1 of 3 items passed, 355 s
           fail gds/cells: 4 cells differ between the GDS and the database:
           u_ant0 (ce_antenna) is not at its place in the GDS, u_ant2 ...

Flat timing and the port clocks in flat context were not run on this layout.

The GDS merge had taken the partition's LEF by a path relative to the DEF's
folder, found nothing and only warned, so the partition became an empty cell
without a size and both mirrored copies landed a partition width off. With
every input taken by its full path, and a missing one failing the merge, the
top's second whole run passed LVS and every other check that had finished
when this record was written (DRC and mutants were still running):

::

   PASS  lvs          7 of 7 items passed, 713 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  crossings    6 of 6 items passed, 448 s
   PASS  slack        42 of 42 items passed, 42 s
