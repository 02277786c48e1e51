Layout of release 1.2
=====================

Release 1.2 cuts power at unchanged function, in the order that the
`census of release 1.1 <2026-12-23-census-1.1.rst>`_ gave: the SRAM clocks,
then the idle register banks, then the top's hold buffers. Each change was
judged at global route before it was routed. Power is at TT on the sign-off
workload, setup at SS and hold at FF as sign-off reports them. Figures with
the SRAMs are estimates, since the SRAM's view is typical only and charges
its clock pin on every edge that reaches it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition placed
     - Partition mW
     - Setup / hold (ps)
     - Top placed
     - Top mW
     - Setup / hold (ps)
   * - 9 (1.1)
     -
     - 48,743
     - 57.41
     - +19.3 / +8.2
     - 11,297
     - 235.30
     - +44.6 / +9.8
   * - 11
     - SRAM clock gates
     - 49,121
     - 34.75
     - +22.1 / +9.8
     -
     -
     -
   * - 12
     - top's own launches at 8 ps
     - (run 11)
     -
     -
     - 10,630
     -
     - +47.6 / +10.4
   * - 12a
     - partitions' clock balanced
     - (run 11)
     -
     -
     - 10,119 at global route
     -
     - +45.7 / +9.3 at global route
   * - 13
     - register gating at both levels
     - 48,928
     - 33.13
     - +19.3 / +8.6
     - 10,809
     - 137.67
     - +38.0 / +10.7
   * - 14
     - 1.1 core size kept
     - 48,280
     - 32.87
     - +19.5 / +7.0
     - 10,260
     -
     - port clocks missed
   * - 15
     - partitions' clock aimed 15 ps early
     - (run 14)
     -
     -
     - 10,505
     - 137.03
     - +41.2 / +6.3

SRAM clock gates (run 11)
-------------------------

Each SRAM's clock now passes a gate of its own, ``ce_sram_clock_gate`` with
the kit's ICGx5p33DC, enabled by the SRAM's ``ce_in`` and forced open by
``scan_en``. The tree stage takes the gate's clock input off the tree before
the tree is built, and after it connects the gate to the net that feeds the
nearest ungated leaf and places it beside the SRAM's clock pin, where 1.1
had a copy of that leaf buffer (R7-1). The floorplan check fails when an SRAM
clock pin is driven by anything but a gate of its own. It failed on the 1.1
layout at the stitched and the routed stage (0 of 8), and passes on 1.2.

The first route failed sign-off's slew check on ten pins (338 ps against
320 ps at SS). They sit in the scan enable's buffer tree, which the layout's
timer never saw, since both modes hold ``scan_en`` by case analysis. The ECO
stage now lifts the case analysis while it counts and repairs slew,
capacitance and fanout, as placement already did, and sized the INVx1 up.

.. list-table::
   :header-rows: 1

   * - Partition
     - 1.1 (run 9)
     - Run 11
   * - SRAMs, Liberty power (clock pins, leakage)
     - 24.86 mW (23.82, 1.03)
     - 2.31 mW (1.27, 1.03)
   * - SRAM clock edges over the workload's cycles
     - 100%
     - 5.23 to 5.25%, each SRAM's accesses
   * - SRAM clock slew at SS, FF
     - 36 to 64 ps, 19 to 31 ps
     - 57 to 59 ps, 25 to 27 ps
   * - SRAM clock against the registers' mean at SS
     - -78.7 to +34.6 ps
     - -92.8 to +31.6 ps
   * - Enable setup at the SRAM's gate, SS
     - (``ce_in`` at the SRAM: 221 ps or more)
     - 158 ps or more
   * - SRAM hold buffers
     - 563
     - 391
   * - Clock buffers, gates
     - 726, 90
     - 598, 98
   * - Power at sign-off
     - 57.41 mW
     - 34.75 mW

The enable meets the gate's setup with 158 ps to spare, so it was not formed
a cycle earlier, and the readout stays at 6 cycles.

Register gating (run 13)
------------------------

Every bank of 8 flops or more that loads in at most half of the workload's
cycles by its RTL enable got a gate, one for each distinct enable, in the
estimate store, the tracker, the descrambler and the window units, and in
the spine's fan-out, ring node and readout. The partition's layout holds 137
clock gates (90 in 1.1, 8 for the SRAMs, 39 for the banks), with 1,066 more
flops behind them, and the spine 30 (18 in 1.1). Where the exact enable missed
the gate's setup in synthesis, the gate opens on a wider one and the bank
keeps its own enable inside (the tracker's result registers, the sequence
FIFO). Gates in front of registers with a reset keep the reset term. Left
on the free clock: the tracker's ``product_low``, which loads in 50.06% of
cycles, and the solver's banks and the port registers, which load in every
cycle. The new activity census is `activity/1.2-ce_antenna.txt
<activity/1.2-ce_antenna.txt>`_ and `activity/1.2-kootenay_ce.txt
<activity/1.2-kootenay_ce.txt>`_. The partition's registers on the free clock
fell from 2,783 to 1,717 and their power from 4.20 to 2.77 mW; the spine's
from 605 to 405.

Before layout, the outputs of the partition and of every changed unit were
compared in each cycle with the RTL before gating, over all sixteen runs of
both benches, and were identical. The spine's gating rests on the benches,
on the crossings check and on its mutants.

The ring node's new gates moved the ring clock's chain end onto the first
stage of the settings acknowledge synchronizer, whose data comes through its
reset gate, and the crossings check failed on the stitched netlist. The
stitch now finds a first stage through up to four levels of gates.

A variant that put each bank's 1.1 enable back into its always block and
opened every gate in reset was tried and dropped: the branches that it
restores can only be taken in reset cycles, and both coverage (92.4% and
93.4% by the locked bench) and the top's control mutants (16 of 20) came out
below the variant built here.

The top's hold buffers (runs 12 and 12a)
----------------------------------------

The census of 1.1 showed 1,563 of the top's 2,413 hold buffers padding
functional paths between spine flops whose clocks lie within 4 ps, up to the
15 ps margin, while their hold moved by only -0.5 ps from the placement
estimate to the routed wires. The first round of hold repair now leaves out
the arcs that the top's own registers launch, so those paths get the 8 ps of
the second round, and paths from the ports keep 15 ps. Run 12 placed 10,630
cells against 11,297.

Run 12 then missed the port-clock target in flat timing at SS: the top's
port registers came 36.6 ps after the partitions' (limit 30). The tree
builder balances a partition at the latest register of its timing model,
40 ps after the mean of its registers. Once the tree is built, the stage now
puts BUFx4 buffers before every partition's clock pin while the partitions
lead by more than 12 ps: two buffers took the lead from 41.0 to -8.3 ps
after the tree.

Run 14
------

Run 13 left the partition's die at 118.908 x 197.100 um, since the outline
followed the synthesized area. Its placed count stayed within 2% of 1.1's,
so run 14 keeps the 1.1 core (117.072 x 195.480 um) in the settings, and the
die is 119.232 x 197.640 um again at both levels and in the hand-off.

With the gated partitions, two delay buffers brought the partitions' lag to
-0.7 ps after the tree, but it grew to +16.4 ps through routing (by 11.5 ps
in run 13), and flat timing's port clocks then missed at SS: the spine's
leg registers came 30.1 ps before the partitions' port registers. The stage
now adds a buffer only while that brings the lag nearer an aim of -15 ps.
In run 15 one buffer left -24.8 ps after the tree and -7.1 ps after routing,
and the port clocks are within 10.0 ps at SS and 10.9 ps at FF in flat
timing. Both levels then passed sign-off and every own check (the top's
figures in the table; the partition is run 14's).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run 9)
     - 1.2 (runs 14 and 15)
   * - Partition placed cells, hold buffers, clock buffers and gates
     - 48,743, 2,227, 726 and 90
     - 48,280, 2,455, 540 and 137
   * - Partition power: SRAMs, flops, clock, in all
     - 40.86, 6.32, 3.02, 57.41 mW
     - 18.31, 5.12, 2.27, 32.87 mW
   * - Partition flops on the free clock, their power
     - 2,783, 4.20 mW
     - 1,717, 2.77 mW
   * - Partition registers' clock at SS (mean, spread)
     - 233.2 ps, 222 to 250 ps
     - 258.5 ps, 243 to 275 ps
   * - SRAM clocks against the registers' mean, SS and FF
     - -78.7 to +34.6 ps, -47.3 to +18.5 ps
     - -71.2 to +33.4 ps, -44.2 to +15.7 ps
   * - Worst SRAM input hold at FF
     - 14.4 ps
     - 13.0 ps
   * - Top placed cells, hold buffers (functional, port, shift)
     - 11,297, 2,413 (1,563, 774, 75)
     - 10,505, 2,040 (1,353, 608, 75)
   * - Spine flops on the free clock, spine power
     - 605, 5.67 mW
     - 405, 5.54 mW
   * - Top clock at SS and FF (spine registers on ``clk``)
     - 438 ps, 266 ps
     - 485 ps, 290 ps
   * - Partitions' lag behind the top's registers after routing, SS
     - -22.8 ps
     - -7.1 ps
   * - Flat timing: setup, hold, least late and early margins
     - +12.6, +8.5, 102.0, 31.6 ps
     - +14.0, +6.2, 125.6, 21.5 ps
   * - SLVT share, partition and top
     - 17.1%, 4.9%
     - 17.4%, 4.4%

The top's functional hold buffers fell by 210, not by the 700 or so that the
margin alone would give: at 8 ps about 660 functional ends still sit below
20 ps before repair, many of them in the readout's capture paths. The
full tables are in `census/14-ce_antenna.txt <census/14-ce_antenna.txt>`_,
`census/15-kootenay_ce.txt <census/15-kootenay_ce.txt>`_ and their clock
censuses.

From the sign-off reports::

    ce_antenna  power_mw=32.872 setup_slack_ns=0.019531 hold_slack_ns=0.007019
                die_area_um2=23565 synth_cells=42851 placed 48280
    SIGNOFF PASS ce_antenna: 27 passed
    kootenay_ce setup_slack_ns=0.041245 hold_slack_ns=0.006277 placed 10505
    PASS port clocks flat ss: 7 groups, 0 missed, nearest its limit clk ports at 10.0 ps against 30.0
    PASS flat timing func ff: hold worst slack 6.2 ps, ..., 80 port buses of 4 copies, 0 missed

Unmet or unchecked
------------------

- Branch coverage is below 1.1's at the partition (92.7% against 92.8%, 663
  of 715 branches by all benches) and about level at the top (93.91%). The
  uncovered branches are the same as in 1.1. Removing an enable from an
  always block took covered branch points away with it.
- The top's draw has 17 of 20 control mutants caught against 18 of 20 in
  1.1. The new survivor, a gate's reset term, is argued in the verification
  plan.
- The spine's gating was not compared cycle by cycle with the RTL before
  gating.

Pictures
--------

The partition's clock gates on the layout of run 14: the SRAMs' strong gates
(red) stand at each SRAM's pin edge, the register gates (green) among their
banks, and the tree's buffers in blue.

.. image:: ../doc/images/ce_antenna_gates.png
   :width: 400

The partition's hold buffers in run 14, and in 1.1 beside it:

.. image:: ../doc/images/ce_antenna_hold.png
   :width: 300

.. image:: ../doc/images/ce_antenna_hold_1.1.png
   :width: 300

Both levels by unit are in ``doc/images/ce_antenna_units.png`` and
``doc/images/kootenay_ce_units.png``.
