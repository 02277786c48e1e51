Metal-only rehearsal of release 1.4 (draft)
===========================================

Release 1.4 lays both levels out with spare groups. Before a real fix needs
them, we rehearsed a metal-only change at each level on the routed 1.4
layouts: the next state of a few control registers rebuilt from spares, and
one register cloned onto a spare flop that takes over part of its loads, all
at unchanged function. The rehearsals are not released, and the rehearsed
partition never goes into the top.

.. list-table:: Bases
   :header-rows: 1

   * - Level
     - Base
     - ``final.def`` (sha256)
   * - ``ce_antenna``
     - routed partition of release 1.4, 60 spare groups
     - ``9e69d3a7...``
   * - ``kootenay_ce``
     - routed top of release 1.4 on that partition
     - ``62bb8501...``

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
     - the observe term (``_3195_/C``)

Results
-------

``make meco-ce_antenna`` and ``make meco-kootenay_ce`` take under a minute
each. The scratch route held 52,934 nets of the partition and 12,091 of the
top as special wiring, routed the changed nets on M2 and M3 in 3.1 s and
1.6 s, and left no violation.

.. code-block:: text

   metal: spares used: 5 inv, 4 nor2, 2 and3, 1 or3, 1 aoi21, 1 nand2, 1 oai21, 1 buf, 1 sdfh
   metal: 46 nets changed (16 new, 5 taken out), 8 register inputs moved
   metal: 0 violations after the route
   metal_compare: 51 nets rerouted, 51 with other pins
   metal_compare: layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   PASS metal_compare: only the changed nets are rerouted, every component stands as in the base

.. list-table:: Spares used, by kind
   :header-rows: 1

   * - Kind
     - ``ce_antenna`` rebuilt
     - ``ce_antenna`` clone
     - ``kootenay_ce`` rebuilt
     - ``kootenay_ce`` clone
   * - ``inv``
     - 4
     - 1
     - 5
     -
   * - ``buf``
     - 1
     -
     -
     -
   * - ``nand2``
     - 1
     -
     - 2
     - 1
   * - ``nor2``
     - 3
     - 1
     - 2
     - 1
   * - ``aoi21``
     - 1
     -
     - 3
     - 1
   * - ``oai21``
     - 1
     -
     - 2
     -
   * - ``and3``
     - 2
     -
     -
     -
   * - ``or3``
     - 1
     -
     - 2
     -
   * - ``sdfh``
     -
     - 1
     -
     - 1
   * - Total
     - 14 gates, 8 kinds
     - 2 gates, 1 flop
     - 16 gates, 6 kinds
     - 3 gates, 1 flop

.. list-table:: Base and rehearsal
   :header-rows: 1

   * - Figure
     - ``ce_antenna`` base
     - ``ce_antenna`` rehearsal
     - ``kootenay_ce`` base
     - ``kootenay_ce`` rehearsal
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Gates of the old cones left dead, tied low
     -
     - 5
     -
     - 11
   * - Nets rerouted (bound)
     -
     - 51 (54)
     -
     - 55 (65)
   * - Layers changed
     -
     - M1 to M6, V1 to V5
     -
     - M1 to M6, V1 to V5
   * - Farthest spare from its place
     -
     - 17.6 um
     -
     - 20.8 um
   * - Setup at SS, hold at FF (flow)
     - +14.5, +10.6 ps
     - +14.5, +10.6 ps
     - +32.8, +5.9 ps
     - +32.8, +5.9 ps
   * - Setup, hold (sign-off)
     -
     - +22.6, +10.5 ps
     -
     - +32.5, +7.1 ps
   * - Flat timing: setup, hold, least late margin
     -
     -
     - +14.5, +7.2, 71.0 ps
     - +14.5, +7.2, 71.0 ps
   * - Chain of the clone: flops, inverted
     - chain 0: 1,178, no
     - 1,179, yes
     - chain 32: 733, yes
     - 734, no

The new wiring lies on M1 to M3 only, but the changed nets lose their old
wires whole, and those ran up to M6: the spare groups' tie nets on M4, and
wide leaf nets on M5 and M6 (``u_descramble._0746_`` with 36 loads and the
buffered copies ``net1184`` and ``net2311`` in the partition, ``net1329`` and
``net1446`` at the top). So M6 and below change at both levels, and only V6 and
above are kept. A clone flop has QN only, so its chain grows by one and
inverts.

First patch and its failures
----------------------------

The first patch took each register's whole cone back to registers, ports and
tie cells. The partition's whole sign-off passed every check but the record
(``SIGNOFF FAIL ce_antenna_meco: 28 passed; failed: record``, since the
configuration had no row yet). The top's cones reached through the reset
tree into the reset's scan bypass, and its quick sign-off failed electrical:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_readout.word_valid$_SDFF_PP0_/D 0.3396 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The copied bypass tied a spare to ``rst_n`` itself, and the spare that drove
``word_valid``'s D sat with the holdoff logic, 180 um from its register.
Three attempts followed before the cones settled:

- Only the cells that serve the patched registers alone: most of the
  partition's cones then shrank to nothing, since their D nets are shared.
- A cone stop at nets of more than 8 loads: the top passed, but the
  descrambler's ``net608`` (22 loads, on the partition's worst path) gained
  loads, was rerouted on M2 and M3, and cost 8.3 ps of setup (WNS 6.2 ps).
- The same with logic fed only from ports or blocks left out: the top's
  cones took a net to ``u_ant3/scan_mode``, a partition pin above M3, which
  the global router could not reach (GRT-0029), and the changed nets rose to
  67, over the bound of 65.

The cones now stop at logic fed from ports or blocks alone, at buffers (which
drive long or wide nets that a weak spare could not), and at nets of more than
24 loads. A copy of a net that reaches a port or a block's pin is never
tapped. The gate that drives a register's D is taken next to the register,
and a spare further than 40 um from its place stops the patch. With these,
both levels keep the base's timing and pass electrical and slack.

Keeping the upper wires of the changed nets was tried twice and dropped.
Held as the net's own special wiring, the router took them as obstacles and
left 80 violations. Kept as regular wires with the router allowed up to M6,
it moved them and routed new nets on M4 to M6.

Sign-off
--------

The bounds on ``nets_rerouted`` were set from the first patch before each
configuration's first run (54 and 65: the nets whose pins changed and the
outputs of dead gates, since the scratch route holds every other net), and
were not widened. The top's ``layers`` grew from V7 and up to V6 and up once
the final patch kept M7.

Both whole runs were made once with ``--record``, which wrote their rows
into ``runs/signoff.csv``. The top's ``levels`` check read the base
partition's own whole run (PASS), copied with the base into the build
folder. ``excerpts/2026-12-24-meco-rehearsal.txt`` holds every verdict line.

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed         nets_rerouted 51 (at most 54)
   SIGNOFF PASS ce_antenna_meco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed         nets_rerouted 55 (at most 65)
   SIGNOFF PASS kootenay_ce_meco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The frozen check compared ports, pins, pin order, outline, base layers, the
clock tree and the layers V6 to M9 with the base, with no change in any.

Own checks
----------

.. code-block:: text

   PASS meco-compare-negative: the compare failed on a layout with a moved spare
   PASS flat-timing: 4 sessions
   PASS port-clocks: 6 sessions
   FAIL scan shift ce_antenna: 1 faults, 8 chains, 9421 flops, 2390 shift cycles
   FAIL scan shift kootenay_ce: 1 faults, 36 chains, 40031 flops, 2388 shift cycles
   FAIL meco-spare-check-ce_antenna: the spare check scripts/check_spares.py is missing

Every chain shifts at its traced length at both levels, the clone's included.
The one fault of each scan run is the unused spare flops (59 and 321), which
lie on no chain by design and which the scan check of this tree does not yet
count apart; it fails the base the same way (60 and 322). The spare check
with the used spares taken out is not in this tree yet, so its targets fail
as missing.

Not checked
-----------

The spare check's reach after the change, and a scan check that knows spare
flops, wait for their scripts. The test patterns of the lengthened and
inverted chains were not regenerated. The masks were judged from the DEF's
wiring by layer, not by an XOR of the GDS layers.
