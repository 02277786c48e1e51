Metal-only rehearsal of release 1.4
===================================

Release 1.4 lays both levels out with spare groups. Before a real fix needs
them, we rehearsed a metal-only change at each level on the routed 1.4
layouts of run 20: the next state of a few control registers rebuilt from
spares, and one register cloned onto a spare flop that takes over part of its
loads, all at unchanged function. The rehearsals are not released, and the
rehearsed partition never goes into the top. This is run 21 of the run table.

Patches
-------

The patches are ``eco/rehearsal/ce_antenna.txt`` and
``eco/rehearsal/kootenay_ce.txt``. Every register in them is clocked from
the free clock with no gate above it, as the spare flops are.

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuilt
     - Cloned
     - Loads moved to the clone
   * - ``ce_antenna``
     - ``u_descramble``: ``re_taken``, ``s1_valid``, ``s2_valid``,
       ``s3_valid``, ``pair_token``, ``seq_error``, ``rate_error``
     - ``s2_valid`` on ``spare_002_sdfh_0``
     - the squarer's second-part select and the phase XOR
       (``_3119_/B``, ``_3122_/B1``)
   * - ``kootenay_ce``
     - ``u_readout``: ``holdoff[2:0]``, ``skipped``, ``word_valid``
     - ``holdoff[0]`` on ``spare_032_sdfh_0``
     - the observe term's AOI21 (``_4579_/A2``)

The top's patch was first written against the top laid out before the RTL
merge, where the observe term was ``_3195_/C``. The merged readout is
synthesized afresh, so the gate names differ, and the load was renamed for
the 1.4 base.

Results
-------

``make meco-ce_antenna`` and ``make meco-kootenay_ce`` take under a minute
each. The scratch route held every net but the changed ones as special
wiring (52,934 in the partition, 12,316 at the top), routed the changed nets
on M2 and M3 and left no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ce_antenna``
     - ``kootenay_ce``
   * - Patch gates from spares
     - 16: 5 inv, 4 nor2, 2 and3, 1 nand2, 1 aoi21, 1 oai21, 1 or3, 1 buf
     - 23: 8 inv, 4 nand2, 4 aoi21, 3 and3, 2 nor2, 1 oai21, 1 or3
   * - Spare flop
     - 1 (the clone), stitched into chain 0 on ``clknet_leaf_56_clk``
     - 1 (the clone), stitched into chain 32 on ``clknet_leaf_26_clk_trunk_4``
   * - Gates of the old cones left dead, tied low
     - 5
     - 10
   * - Changed nets (new, taken out)
     - 46 (16, 5)
     - 55 (23, 10)
   * - Nets rerouted, sign-off count (goal)
     - 51 (at most 54)
     - 65 (at most 65)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Layers of the new wiring
     - M1 to M3, V1 and V2
     - M1 to M3, V1 and V2
   * - Layers changed, so masks changed
     - M1 to M6, V1 to V5
     - M1 to M7, V1 to V6
   * - Layers held by sign-off
     - V6 to M9 (the partition routes nothing there)
     - V7 to M9
   * - Setup, hold (sign-off; base)
     - +22.6, +10.5 ps; +22.6, +10.5 ps
     - +49.3, +8.0 ps; +50.1, +8.0 ps
   * - Power (sign-off; base)
     - 33.28 mW; 33.27 mW
     - 139.18 mW; 139.18 mW

The new wiring lies on M1 to M3 only, but a changed net loses its old wires
whole, and those ran higher: the spare groups' tie nets on M4 and leaf nets
of the logic on M5 and M6. At the top one input of the cones, ``net845`` (18
loads, routed on M6 and M7), gains a spare's pin and is routed again whole,
which takes M7 and V6 into the change. The top's configuration was first
written with V6 and up held, on the earlier top. On the 1.4 base that hold
failed to describe the change, so it holds V7 and up, and the record says
so here. The ``nets_rerouted`` goals were set from the first patches before
each configuration's first run and were not widened: the top's count meets
its goal exactly.

A clone flop has QN only, so its chain grows by one and inverts (partition
chain 0 from 1,178 to 1,179 flops, top chain 32 from 742 to 743). The test
patterns must be generated again from the patched netlist. That was not done.

Sign-off
--------

The record runs wrote the rows of both configurations into
``runs/signoff.csv``. The partition's row came from the rehearsal on the
same partition before the top was merged, and the run in the main build
compared against it and passed. The top's run was made with ``--record``
on the 1.4 base.

.. code-block:: text

   PASS  frozen       12 of 12 items passed         nets_rerouted 51
   PASS  goals        7 of 7 items passed
   PASS  equiv        6 of 6 items passed           9522 of 9522 registers' next states proved
   SIGNOFF PASS ce_antenna_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       10 of 10 items passed         nets_rerouted 65
   PASS  goals        9 of 9 items passed
   PASS  equiv        6 of 6 items passed           2382 of 2382 registers' next states proved
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS kootenay_ce_meco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release session ran ``make meco-rehearsal`` again on the release's build
folder, which rebuilt both rehearsals and passed them with ``record``
compared as well (``SIGNOFF PASS kootenay_ce_meco: 31 passed``, record
"Release 1.4").

Equivalence matches each clone as a copy of its register, with the base's
synthesis as the reference. The frozen check found no change in ports,
pins, pin order, outline, base layers (cells and fill), the clock tree or
the held layers.

Own checks
----------

.. code-block:: text

   PASS meco-compare-negative: the compare failed on a layout with a moved spare
   PASS scan shift ce_antenna: 8 chains, 9421 flops, 59 spare flops apart
   PASS scan shift kootenay_ce: 36 chains, 40058 flops, 321 spare flops apart
   PASS flat-timing: 4 sessions
   PASS port-clocks: 6 sessions
   PASS spares ce_antenna: 900 spares in 60 groups, 17 used, reach limit 30 um over 12 kinds
   PASS spares kootenay_ce: 1230 spares in 82 groups, 24 used, reach limit 30 um over 12 kinds

The first run of the own checks failed three of them, and each failure was
the checks', not the rehearsal's. The scan checks took the clone, a spare
flop, as a spare on a chain, and the spare check took the tie-low cells to
which the dead gates were tied as used, which put a row site of the
partition 31.2 um from a free TIELO. A spare flop whose D a change has taken
is now a register that must be on a chain, and a tie cell stays free
whatever its net ties. The scan check fails on a copy of the base netlist
with one spare flop's D moved to a functional net. The reach after the
change is within the plan's 30 um at both levels.

Not checked
-----------

The test patterns of the lengthened and inverted chains were not generated
again. The masks were judged from the DEF's wiring by layer, not by an XOR
of the GDS layers. The cone rules (stops at logic fed from ports or blocks
alone, at buffers and at nets of more than 24 loads) were found by trial on
these two patches, and a real fix's patch module from new RTL was not run.
