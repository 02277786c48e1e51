First layout of the full-rate derivative
========================================

Run 26: both levels of the derivative (``ce_antenna_fr`` with two solvers,
and ``kootenay_ce_fr``, the 1.5 spine around four of them) from synthesis to
GDS at 4 threads, with the flow files of commit 244ef44, then the own checks
and sign-off's timing checks. The flow is release 1.5's, run from the
derivative's own settings and build folders. The whole layout of both
levels took under five minutes, and the top's second layout, after the
reset bounds were measured, 80 seconds. A later build of both levels from
an empty build folder, at commit a8b276b, gave the same DEF at every stage
of the top, so the layout repeats at a fixed thread count.

Synthesis
---------

The partition synthesizes to 58,718 cells, 10,995 of them registers, in
14,035.2 um2. The second solver adds 15,758 cells, nearly all of the
difference to release 1.5's 42,859. The top's netlist is that of release
1.5 but for the names of the partition and the top (6,182 cells).

.. list-table:: Partition cells by unit (``build/ce_antenna_fr/units.txt``)
   :header-rows: 1

   * - Unit
     - Derivative cells
     - Area (um2)
     - Release 1.5 cells
     - Area (um2)
   * - ``g_solver[0].u_solver``, ``g_solver[1].u_solver`` / ``u_solver``
     - 31,468 (15,734 each)
     - 4,180.2
     - 15,710
     - 2,096.7
   * - ``u_tracker``
     - 11,546
     - 1,793.3
     - 11,546
     - 1,794.9
   * - ``u_window_g0``, ``u_window_g1``
     - 11,266
     - 1,885.4
     - 11,380
     - 1,897.0
   * - ``u_descramble``
     - 3,186
     - 484.9
     - 2,681
     - 410.5
   * - ``u_est_store`` (with the eight SRAMs)
     - 754
     - 5,610.9
     - 754
     - 5,610.9
   * - port registers and the read gate
     - 498
     - 80.5
     - 788
     - 113.8
   * - ``ce_antenna_fr`` / ``ce_antenna`` in all
     - 58,718
     - 14,035.2
     - 42,859
     - 11,923.9

The front end grows by 505 cells, since both squares and both parts of d
are formed in every cycle, and the top of the partition loses 290 cells with
the arbiter. Synthesis estimates that the clock is missed by 25 ps with the
layout's wires, as for release 1.5.

Outlines
--------

The partition's settings drop the fixed core of release 1.5, which would
have started the derivative at 61%. From the 14,149.3 um2 of cells and SRAMs
that the floorplan reads, 53% in a 3:5 rectangle gives a core of 126.576 x
211.140 um and a die of 128.736 x 213.300 um (27,459 um2). The plan expected
about 131 x 219 um. The difference comes from the synthesized area, which is
smaller than the plan's estimate. Nothing was padded or cut. The SRAM
channels are 14.9 um wide and 57.2% of the core is filled after the spares
and stitching.

The top's floorplan derives its outline from that abstract as in release
1.5. The least north-south pitch that clears the 4.6 um channel and is a
whole number of the partition's 5.376 um M6 strap pitch is 220.416 um (41
straps), so the channel is 7.116 um, and the die is 293.652 x 456.300 um
(133,993 um2) against the plan's 299 x 466 um. The grid stage placed 54 VDD
and 54 VSS bumps, and its feed points are the ``[power]`` sources of the
derivative's top configuration.

Timing at placement
-------------------

As the earlier records give it, the figure is that of global placement,
before any repair, at SS with the scan flops, clock gates, 5% OCV and 30 ps
of setup uncertainty in. The partition's worst slack is -35.5 ps (TNS -327.5
ps), within the 45 ps (5% of the period) that the plan allows there, so
both levels were carried on to GDS. Release 1.5's partition had -34.5 ps
(TNS -677.9 ps). After port buffers and electrical repair (the place stage)
the figures are -72.4 and -5,236 ps, against -82.1 and -6,213 ps in 1.5.

``make ce_antenna_fr-paths`` lists the ten worst endpoints. All ten lie in
the first solver and start at its ``phase[0]`` register:

::

   path    slack arrival  launch   cells    nets depth  from                  to                    endpoint
      1    -35.5   877.1    60.5   723.3    93.3    22  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[13]$_DFF_P_/D
      2    -35.0   879.7    60.5   726.0    93.3    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[12]$_DFF_P_/D
      3    -32.5   883.1    60.5   729.0    93.7    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[20]$_DFF_P_/D
      4    -28.7   874.6    60.5   718.1    96.0    24  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[48]$_DFF_P_/D
      5    -20.6   866.3    60.5   712.2    93.6    22  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[19]$_DFF_P_/D
      6    -20.0   871.1    60.5   715.8    94.8    24  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[37]$_DFF_P_/D
      7    -19.2   870.2    60.5   715.1    94.7    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[33]$_DFF_P_/D
      8    -17.2   867.2    60.5   713.1    93.6    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[21]$_DFF_P_/D
      9    -15.4   866.4    60.5   709.9    96.1    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[47]$_DFF_P_/D
     10    -14.7   865.8    60.5   709.2    96.1    23  g_solver[0].u_solver  g_solver[0].u_solver  ...res_product[49]$_DFF_P_/D

Launch is the scan flop's clock-to-QN, cells and nets are the cell arcs and
the wires after it. The phase select runs through an inverter, two placement
buffers and an AND2 to a ``BUFx6f`` that drives 60 operand multiplexers
(51.5 fF). Its wire to the AO32 on these paths takes 90.4 ps and arrives
with 278 ps of slew, the AO32 takes 81.8 ps more, and nine full adders of
the residual product follow. This is the operand multiplexer that release 1.5's
record of the one-solver synthesis saw at -13.9 ps. The second solver's
worst endpoint is at +4.5 ps. The repair behind the clock tree closes all
of them (+9.5 ps after the tree).

The first two-solver placement
------------------------------

The only earlier two-solver placement, that of the first layout, missed by
102.9 ps after global placement where one solver missed by 36.0 ps. It was
built again from its commit (a650436) at 4 threads, and gave the same
figures: -102.9 ps (TNS -395.1 ps) after global placement and -119.0 ps
after port buffers and electrical repair. All five failing endpoints at
global placement, and the five worst after repair, are bits of
``mantissa_3`` in the Newton step of the second solver's reciprocal
(``u_solver_g1.u_recip``):

::

   u_solver_g1.u_recip.g_short.correction_2[1]$_DFF_P_/QN  fanout 18  12.86 fF  slew 165.5  125.1 ps
   u_solver_g1.u_recip._2121_/Y (INVx1)                     fanout 16  10.23 fF  slew 129.1   93.8 ps
   ... 17 gates of the carry-save product ...
   u_solver_g1.u_recip._2378_/SN (FAx1)                     fanout  1   4.80 fF  slew 232.0  177.4 ps
   u_solver_g1.u_recip.g_short.mantissa_3[2]$_DFF_P_/D                          slack -102.94

The logic is that of the one-solver partition's worst path (-36.0 ps, the
same register driving 15 loads into the carry-save stages). What the second
solver added is the last full adder, of size 1, driving a 4.8 fF net to a
register that global placement had put away from it, and the unbuffered
fan-out of the correction register. Both are repairs of drive and wire, which
the flow makes behind the clock tree. They are not a cost of the second
solver's logic, so no RTL change follows from them. In the derivative's own
placement the reciprocal is not among the 40 worst endpoints, and the worst
paths are the first solver's residual product (see above), within the 5% of
the period.

Solver regions were tried once, since the plan puts each solver between its
group's SRAM row and the middle of the partition: an inclusive region for
each solver from 24 um inside the port edge to the east edge, group 0's from
the middle to the north SRAM row's halo and group 1's from the south row's
halo to the middle. Global placement then missed by 149.4 ps (TNS -24,759
ps) and the place stage by 180.1 ps, with the front end's power sum and the
second solver's level registers on top, since both solvers were pushed away
from the windows and the tracker that feed and read them. Without regions
the placement already follows the data flow: the front end lies along the
port edge (x 3 to 28 um), the tracker north-west, solver 0 in the north half
(median y 132 um of 213) and solver 1 in the south half (median y 88 um).
The regions were dropped, and the flow keeps the placer's arrangement.

Stages
------

.. list-table:: Partition (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Cells
     - Utilization
     - SLVT
   * - global placement
     - -35.5
     - -327.5
     - -19.0
     - 61,165
     - 56.7%
     - 20.2%
   * - placement (port buffers and electrical repair)
     - -72.4
     - -5,236
     - +16.4
     - 62,604
     - 57.3%
     - 19.7%
   * - clock tree and repair
     - +9.5
     - 0
     - +8.1
     - 65,737
     - 58.5%
     - 21.1%
   * - global route (overflow 0)
     - +10.4
     - 0
     - +8.1
     - 66,937
     - 58.8%
     - 18.7%
   * - route (0 violations), ECO (nothing to repair), final
     - +16.4
     - 0
     - +5.7
     - 66,937
     - 58.8%
     - 18.7%

The partition has 73 spare groups (1,095 cells, 112.8 um2) against 60 in
release 1.5, since its rows cover more area.

.. list-table:: Top, first and second layout (ps)
   :header-rows: 1

   * - Stage
     - First layout, bounds of 1.5
     - Second layout, own bounds
   * - global placement
     - -97.4 (TNS -466)
     - -77.6 (TNS -357)
   * - clock tree and repair
     - -55.3, partitions 3.7 ps before the top
     - -77.6, partitions 3.7 ps after the top
   * - global route (overflow 0)
     - +32.0
     - +26.1
   * - route (0 violations)
     - +22.9, hold +1.5
     - +43.5, hold +7.7
   * - ECO
     - 299 cells added, 99 resized, hold +10.5
     - nothing to repair
   * - final
     - +23.0, hold +10.5, partitions 8.8 ps after the top
     - +43.5, hold +7.7, partitions 16.9 ps after the top

The top's worst path at global placement runs from ``hreq_index[1]`` on
the north edge through three placement buffers and five gates to the
readout's request registers in the spine, 77.6 ps short before repair.
Release 1.5's top had +29.4 ps there, on a die 32 um lower.

Reset assertion
---------------

The top's functional constraints carry the reset assertion's bounds of
release 1.5 (Kootenay-CE specification, Reset assertion). The first layout
took the early clock arrivals of release 1.5's frozen tree. ``make
fr-reset-path`` measured the arrivals on the derivative's own tree, the
bounds were derived from them, and the top was laid out again. Its
synthesis, floorplan, scan and grid stages came out the same, and the
layout changed from global placement on.

.. list-table:: Early clock arrival at SS and the requirement (ps)
   :header-rows: 1

   * - Compare point
     - 1.5 tree
     - First layout
     - Bound
     - Second layout
     - Slack, second layout
   * - ``hword_valid``
     - 447.1
     - 456.7
     - 652.7
     - 441.0
     - +131.6
   * - ``hword_ready``
     - 447.2
     - 452.3
     - 648.3
     - 435.2
     - +223.4
   * - ``llr_out_valid``
     - 441.6
     - 449.0
     - 645.0
     - 434.9
     - +156.7
   * - ``ring_out_valid``
     - 185.8
     - 182.6
     - 1152.6
     - 193.2
     - +852.8

The second tree reaches the three core registers 14 to 17 ps earlier than
the first, so the bounds are that much looser than the requirement on the
final layout. The check judges the requirement itself, on the tree as laid,
and every compare point meets it by more than 130 ps, so the bounds were not
derived a second time.

Own checks and sign-off timing
------------------------------

Every own check of ``make fr-own-checks`` but the bench with delays passed
on the final layout:

- SLVT share 18.7% of 66,937 cells and 4.5% of 12,401 cells.
- The floorplan and routed layout checks at both levels: 10,995 and 2,377
  functional scan flops on a chain, 73 and 89 spare flops on none, channel
  7.116 um, supply pitch exact.
- Scan shift through all 8 and all 36 chains, the reset X check on 12
  control outputs, and the spare checks (every row site within 15 um of
  every kind).
- Flat timing against the partition's budgets in func and shift at SS and
  FF: setup +16.4 ps, hold +5.6 ps, least late margin 72.5 ps
  (``cfg_prb_count[1]`` of ``u_ant1``), least early margin 9.6 ps
  (``seq_bits[1]`` of ``u_ant2``), no miss.
- Port clocks: the spine's port registers lie 28.9 ps from the partitions'
  at SS, against 30 ps allowed and 8.7 ps in release 1.5. The partitions'
  registers are clocked 16.9 ps after the top's.
- Reset path as in the table above.

``make fr-bench-delays`` wrote the four SDF files and then failed all 52
runs, because the derivative's extra bench is not yet in this branch
(``tb/kootenay_ce_fr_extra_tb.sv: cannot read this file``). Sign-off's
timing groups (``--only``) passed at both levels, the top's with the reset
bounds in its functional mode:

::

   ce_antenna_fr
   PASS  electrical   13 of 13 items passed, 361 s
   PASS  slack        36 of 36 items passed, 361 s
   PASS  clocks       10 of 10 items passed, 663 s
   figures: period_ns=0.9042 setup_slack_ns=0.02298 hold_slack_ns=0.005155

   kootenay_ce_fr
   ERROR ir           0 of 1 items passed, 43 s
           error run: the design's bench: there is no file tb/kootenay_ce_fr_tb.sv
   PASS  electrical   13 of 13 items passed, 53 s
   PASS  slack        42 of 42 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 121 s
   figures: period_ns=0.9042 setup_slack_ns=0.034938 hold_slack_ns=0.009559

The top's IR drop could not run, since the power analysis needs the
derivative's bench (``tb/kootenay_ce_fr_tb.sv``), so the bump feeds were not
judged. No whole sign-off was run: the derivative's benches and its
interface and specification documents, which its design descriptions name,
are written in other branches.

Release 1.5 unchanged
---------------------

The derivative shares the make files, the level scripts of release 1.5 and
the own checks' scripts with release 1.5, so its build was checked by
building it again. From an empty build folder, at commit a8b276b and 4
threads, ``make build/ce_antenna/final.def build/kootenay_ce/final.def``
ran the same 31 tool commands in the same order as the commit before the
derivative's flow (e823039), in 4.5 minutes, and ``cmp`` found the synthesis
netlists and final DEFs of both levels equal to those of release 1.5's
release build, which was made at 8 threads:

::

   13336afc23d7431d  ce_antenna/synth.v
   9e69d3a7338dc4ad  ce_antenna/final.def
   dc4f24feb1881628  kootenay_ce/synth.v
   a0338969baa50dde  kootenay_ce/final.def

(the first 16 digits of each file's SHA-256, the same in both folders).
Make's rule database agrees: of release 1.5's 509 file rules none changed,
and its partition's abstract rule, now written from a template, runs the
same command. The own checks of release 1.5 that were run again on this
build give what its release run gave: the same flat timing and port clock
logs, and the same benches, cell models and SDF files from the scan shift,
reset X and delay checks.

``make -n`` and ``make -q`` cannot show this. Every stage hashes its inputs
through a stamp that depends on ``FORCE``, so on a complete build ``make -q``
exits 1 and ``make -n`` lists 29 layout sessions and both syntheses, while
the real run does nothing and leaves the final DEFs as they were. Lines
that hold ``$(MAKE)`` run even under ``-n``: ``make -n ci-pin-order`` wrote
``PASS`` to ``build/ci/pin-order.result`` without running the check.

Open
----

- The port clock margin of 1.1 ps at SS is the one figure that came close.
  The partitions' registers lag the top's by 16.9 ps after routing, where
  the tree stage aimed at a lead of 15 ps and reached 3.7 ps after.
- The partition's hold at FF is +5.7 ps after routing and +5.2 ps in
  sign-off, against +10.6 ps in release 1.5, and flat timing finds the
  least early budget margin at 9.6 ps.
- Whole sign-off, IR drop and the bench with delays wait for the
  derivative's benches.
