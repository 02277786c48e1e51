Net split and the core reset fix on the 1.4 base
================================================

The core reset of release 1.4 asserts too late at SS at three output
registers of the top. ``rst_n`` reaches the reset synchronizer in the middle
of the spine, and its bypass AO22 (``u_core_reset_sync.u_bypass``) drives the
core reset through a shared buffer tree and the readout's own reset
inverters. The three registers' next-state gates take the reset at the far
end of that tree:

.. list-table::
   :header-rows: 1

   * - Register (port)
     - Gate and pin
     - Polarity at the pin
     - Distance from the AO22
   * - ``u_readout.word_valid`` (``hword_valid``)
     - NOR2 ``u_readout._4596_/B``
     - inverted, through ``rebuffer842``, three inverters and ``rebuffer1189``
     - 131.6 um
   * - ``u_readout.ready`` (``hword_ready``)
     - AND2 ``u_readout._4587_/B``
     - as driven, through four inverters and ``rebuffer1194``
     - 18.1 um
   * - ``u_llr_pipe.second_valid`` (``llr_out_valid``)
     - NOR2 ``u_llr_pipe._0817_/B``
     - inverted, through ``rebuffer845`` and ``u_llr_pipe._0815_``
     - 62.3 um

Each of the three paths spends more than 220 ps between the AO22's output
and the D pin, against about 250 ps that the reset's assertion can take.

Fix
---

We added a split line to the metal-only patch format and moved the three gate
pins to a new branch of spares straight from the AO22's output
(``eco/reset/kootenay_ce.txt``). The patch stage traced each pin back to the
AO22 through buffers and inverters only and kept its polarity. The branch
took four spares of three groups in the spine and one of the channel, with
one repeater at most every 60 um:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Placement (um)
     - Drives
   * - ``spare_032_buf_0``
     - ``BUFx2``
     - (130.03, 198.99)
     - the trunk, ``ready``'s AND and the llr inverter (86.1 um of wire)
   * - ``spare_050_buf_0``
     - ``BUFx2``
     - (130.03, 244.35)
     - the trunk north (39.9 um)
   * - ``spare_054_inv_1``
     - ``INVx1``
     - (129.87, 284.04)
     - ``word_valid``'s NOR (43.9 um)
   * - ``spare_042_inv_1``
     - ``INVx1``
     - (166.54, 211.68)
     - ``second_valid``'s NOR (9.4 um)

The branch holds 179 um of wire. Its reach of 131.6 um chose M2 to M7 for the
scratch route, and the router used M1 to M6 (V1 to V5). Twelve nets were
rerouted: the four branch nets, the AO22's output, the three nets that the
loads left (``net1189``, ``net1194``, ``u_llr_pipe._0488_``) and the tie nets
of the four spares' groups. The compare passed with no cell added, removed,
moved or resized.

Split rehearsal
---------------

Before the fix we rehearsed the split alone on two other nets of the 1.4 top
(``eco/rehearsal/kootenay_ce_split.txt``): the readout NAND ``_4497_``, whose
AO332 input ``_4600_/B2`` lies 95 um north behind a repair buffer and an
inverter, and the fanout's ``in_valid[3]``, whose AND and OR 120 um north sit
behind a repair buffer. The first branch took a buffer and an inverter
(``spare_022_buf_0``, ``spare_028_inv_1``), the second three buffers
(``spare_023_buf_0``, ``spare_027_buf_0``, ``spare_030_buf_0``) shared by both
loads. The route reached M7, 14 nets were rerouted and the compare passed.
Note that the inverter ``u_readout._4599_`` now drives a net without loads.

Timing
------

The figures come from flat sessions of the top with the base partition's
netlist and parasitics, SS late paths and FF early paths through the
synchronizer's QN to each D pin. They are arrivals after the QN and after
the AO22's output, in ps.

.. list-table::
   :header-rows: 1

   * - Path to D
     - 1.4 from QN
     - fix from QN
     - 1.4 from AO22
     - fix from AO22
     - FF hold slack 1.4, fix
   * - ``word_valid``
     - 392.7
     - 282.3
     - 351.3
     - 228.8
     - +144.0, +112.7
   * - ``ready``
     - 398.7
     - 172.7
     - 357.3
     - 119.3
     - +147.5, +68.8
   * - ``second_valid``
     - 263.3
     - 184.8
     - 221.9
     - 131.3
     - +111.3, +87.0

The AO22 now drives the branch's first buffer besides its old loads, so its
delay grew from 29.5 to 41.6 ps, and the old tree starts later. The worst
other endpoint of the core reset, ``u_readout.flags_q[2]``, arrives 27.9 ps
later (setup slack +182.9 to +154.9 ps at SS).

The flat timing of both modes is unchanged at the worst path (setup +14.5 ps,
hold +10.0 ps), for the fix and for the rehearsal.

Checks
------

.. code-block:: text

   PASS metal_compare: only the changed nets are rerouted, every component stands as in the base
   PASS metal_split: 3 loads on 4 branch spares, longest part 49.1 um of 60.0 um
   PASS spares kootenay_ce: 1230 spares in 82 groups, 4 used, 126.7 um2 (7.16% of standard cells), reach limit 30 um over 12 kinds
   PASS scan shift kootenay_ce: 36 chains, 40057 flops, 322 spare flops apart, 2388 shift cycles
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed

The equivalence and frozen checks ran on a copy of the rehearsal's
configuration for each build, with the base synthesis as reference. The
split check failed on both bad inputs of ``make meco-split-negative``:

.. code-block:: text

   FAIL metal_split: u_readout._4600_/B2 has same polarity on its branch, where it had inverted polarity before
   PASS meco-split-negative: the split check failed on a load of the wrong polarity
   FAIL metal_split: build/kootenay_ce/final.def: u_re_fanout._1172_/B is reached from u_readout._4497_/Y through u_re_fanout.in_valid[3]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L), not through buffers and inverters only
   PASS meco-split-negative: the split check failed on a load outside its driver's tree

Both rehearsals of release 1.4 were built again with the split code in place
and gave the same final DEFs as before.

Sign-off and own checks (run 24)
--------------------------------

The fix was built again from ``make meco-reset-kootenay_ce`` on a copy of
the release 1.4 build, to the same final DEF, and signed off with its own
configuration, ``signoff/kootenay_ce_reset.toml``, whose goals (no cell
added, removed, moved or resized, at most 12 nets rerouted) and frozen
layers were set before its first run. The frozen layers were first written
as V7 and up, from the route's allowed layers, and narrowed to V6 and up
once the compare showed that the change reaches M6 only, before any run
judged them. The run with ``--record`` passed every check but ``levels``,
which failed because a record run of the partition was emptying the
partition's folder at the same time and had not yet judged its GDS. That run
also took the partitions' power as zero, so its power figure (6.10 mW) was
renewed by ``--record --only power,levels`` once the partition's run had
passed (139.18 mW, ``levels`` passed).

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   figures: ... power_mw=6.1022 period_ns=0.9042 setup_slack_ns=0.030272 hold_slack_ns=0.007965 timed_endpoints=11790 exceptions=24 excepted_endpoints=1452 max_delays_ns=17.984
   PASS  power        4 of 4 items passed, 95 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=139.18

The least setup slack in the functional mode at SS is 30.3 ps, on the
bound of one period from ``rst_n`` through the clear arcs into
``u_readout.flags_q``, which the reset assertion's file brings into the
timing. Every own check of the fixed top passed:

.. code-block:: text

   PASS: SLVT share 3.0% of 12334 cells, limit 25%
   PASS scan shift kootenay_ce: 36 chains, 40057 flops, 322 spare flops apart, 2388 shift cycles
   PASS spares kootenay_ce: 1230 spares in 82 groups, 4 used, 126.7 um2 (7.16% of standard cells), reach limit 30 um over 12 kinds
   PASS metal_split: 3 loads on 4 branch spares, longest part 49.1 um of 60.0 um
   PASS flat timing func ss: setup worst slack 14.5 ps, total 0.0 ps, 80 port buses of 4 copies, 0 missed, least late margin 101.4 ps (u_ant3 cfg_prb_count[6])
   PASS flat timing func ff: hold worst slack 10.0 ps, total 0.0 ps, 80 port buses of 4 copies, 0 missed, least early margin 23.6 ps (u_ant2 seq_bits[1])
   PASS port clocks flat ff: 7 groups, 0 missed, nearest its limit spine legs at 10.8 ps against 30.0
   PASS reset-path hword_valid: u_readout.word_valid$_SDFF_PP0_ D at 564.6 ps, required 624.5 ps, slack 59.9 ps
   PASS reset-path hword_ready: u_readout.ready$_SDFFE_PP0P_ D at 447.3 ps, required 626.1 ps, slack 178.7 ps
   PASS reset-path llr_out_valid: u_llr_pipe.second_valid$_SDFF_PP0_ D at 465.0 ps, required 619.6 ps, slack 154.5 ps
   PASS reset-path ring_out_valid: u_ring_master.out_valid$_SDFF_PP0_ D at 470.3 ps, required 1137.2 ps, slack 666.8 ps
   PASS reset X check: 12 control outputs
   PASS netlist bench ss ff: 52 runs of the extra bench on ce_antenna and kootenay_ce in build, 2415 s

The spare check after the change holds every row site within 21.2 um of a
free ``BUFx2`` and within 13.4 um of every other kind, against 30 um.

With the first case of ``test=core_reset`` moved nearer the edge
(``+reset_lead_ps``), the fixed top at SS takes a fall 150, 100 and 60 ps
before an edge at that edge, and not one 20 ps before it. On 1.4 the same
runs took 226 ps but not 150 ps.

No flop changed, so the scan chains and test patterns stay as they were.
