Functional ECO of release 1.3
=============================

Runs 17 and 18: the status fix of release 1.3 as a functional ECO on the
routed top of release 1.2 (run 16), with the partition of 1.2 unchanged.

Cause and measurement
---------------------

Release 1.2 closed a symbol's error bits when ``sym_accept`` reached the
readout, two cycles after ``fft_sym_start``, and then ignored the partitions'
flags for eight cycles. We first measured how late a flag can come. The
extra bench's new ``arrival`` run, wrapped so that it watches the partitions'
pins (``make status-latency``), sent a last RE above the legal rate in every
cycle from 6 before a start to 1 after it, on the routed netlists of 1.2:

.. code-block:: text

    fast RE  antenna    t  bit 1 rises  latency  bit 1 falls
       2171        0   -6         2176        5           +5
       3844        1   -5         3849        5           +5
       5516        2   -4         5521        5           +5
       7184        3   -3         7189        5           +5
       8852        0   -2         8857        5           +5
      10521        1   -1        10526        5           +5
      12189        2   +0            -        -            -
      13857        3   +1            -        -            -

Every flag of the closing symbol is at the partition's pin by cycle 4 and in
the readout's ``flags_q`` by cycle 5, and the partition holds bits 0 and 1
low from cycle 5. The RE at t = 0 comes with the start and is ignored without
a flag, and at t = +1 the RE is the next symbol's. So a readout window serves
every arrival cycle, and the spine needs no RE count of its own.

Fix
---

``eco/readout_status.patch`` gives the readout a closing pipeline of three
stages (27 flops): each start's missing and dropped streams and its flags so
far are taken at ``sym_accept``, and the status is formed in cycle 5 with the
flags that ``flags_q`` then holds, and sent. Each start has its own stage.
The patch touches ``ce_readout.v`` alone, and the status is sent three cycles
later than in 1.2. Its bench patch, ``eco/extra_bench.patch``, adds the runs
``arrival`` and ``second_start``, and the sign-off configuration of the ECO
adds those and ``mid_re_abandon`` at ``+fast_from_end`` 0, 1 and 2.

ECO flow
--------

make applies the patches to a copy of the sources (``eco/sources.py``),
synthesizes its top with the same script and settings, and compares the two
netlists register by register with the equivalence tool, the patched
netlist's new registers cut to inputs of both:

.. code-block:: text

   Verdict: NOT-EQUIVALENT (exit 1)
   eco_compare: 8 registers differ, 27 new registers cut, 5922 points compared
   eco_plan: 8 changed, 27 added, 0 removed, 193 equal but built differently by synthesis
   eco_plan: 138 logic cells to copy, 40 left dead in the frozen netlist

The 8 registers are ``last_error[3:0]``, ``last_incomplete``,
``last_dropped``, ``skipped`` and ``changed_q`` of the readout. Synthesis
rebuilt 193 more registers' logic in other shapes (the sequence generator,
the noise mean, the ring node's status copy), which the compare proves
equal, so those keep their cells of 1.2. No clock gate's enable changed.

The ECO stage (``eco/patch.tcl``) reads the routed 1.2 top, builds the 138
cone cells (``eco_cell_*``) and the 27 registers as scan flops under their
RTL names, and joins each cone input to the copy of its net nearest the new
cell. It removes the fillers of a region around the changed registers, grown
until they give four times the new cells' area, places the new cells there
with every other cell locked, removes the gates left dead, clocks each new
flop from a leaf of the free clock with no gate above it (at most four new
flops a leaf) and stitches it between two flops of that leaf whose scan path
runs directly. Only the nets whose pins changed lose their wires. The fill
and final stages of the flow follow it in the ECO's folder.

.. code-block:: text

   eco: region 130.59 197.01 140.75 217.16 um, 761 fillers of 98.9 um2 for 20.7 um2 of new cells
   eco: 165 new nets, 8 register inputs moved to new cones
   eco: 41 cells left dead and removed, 40 in the synthesized netlist
   eco: 27 new flops clocked and stitched
   eco: 254 nets to route
   kootenay_ce  eco  WNS 36.0  TNS 0.0  hold 8.6  area 95866.2  util 83.3  cells 10629  slvt 4.5%
                     added 165  removed 41  rerouted 254  drc 0

The 41st removed cell is a repair buffer of 1.2 on a dead net. The new flops
sit on leaves 16 to 22 (four each, three on leaf 22) and lengthen chain 32
from 733 to 760 flops. The stage takes about two minutes on 8 threads, and
detailed routing left no violation. No hold or setup repair was needed.

Run 17: a gated leaf
--------------------

The first ECO run (commit 7ce9d94) took for each new flop the nearest leaf
whose driver was not a clock gate. That leaf could still lie behind a gate:
11 new flops landed on the fan-out's gated branches. Every layout check
passed, but equivalence with the patched netlist and the gate-level runs of
the final netlist failed:

.. code-block:: text

   FAIL  equiv   5 of 6 items passed
         fail registers: 11 of 2381 registers' next states differ from the synthesised netlist:
         u_readout.close_error[1], u_readout.close_error[2], ... and 6 more
   FAIL  gatesim 22 of 24 items passed
         fail final/test=resets,seed=8: ... symbol start before the settings: status 0001, expected flags 03

The stage now follows each leaf up to the clock port and takes only leaves
with no gate above them (run 18).

Run 18: sign-off
----------------

The ECO's configuration, ``signoff/kootenay_ce_eco.toml``, includes the
top's locked limits, holds the routed 1.2 top as the start of a ``[frozen]``
table (ports, pins, pin order, outline, placement, clock tree) and sets
goals on the ECO's size from its plan, before the configuration's first
run: ``cells_added`` at most 170 (the 165 cells of the plan and five repair
cells), ``cells_removed`` at most 45 (40 and five) and ``nets_rerouted`` at
most 420 (165 new nets, at most 69 nets that they join, two for each new
flop, the 8 released inputs and up to three for each dead gate). The except
list names the 41 removed cells and the new registers, which are new sinks
of the clock tree. The command's frozen check flags only changes to the
start's cells and to the clock tree's sinks, and leaves fillers out of its
checks and of its cell figures, so no filler pattern is listed: an entry that
matches no change fails the check.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         note: placement: frozen.except allows 41 changes
         note: clock_tree: frozen.except allows 27 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS kootenay_ce_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``--record`` run wrote the row of ``kootenay_ce_eco`` into
``runs/signoff.csv``, and ``excerpts/2026-12-24-eco-1.3.txt`` holds the verdict
of every check and of every own check. The own checks on the ECO's top all pass
(``make eco-own-checks``): SLVT 4.5%, the floorplan check with every chain
on its clock (``scan_domains``: 2,377 of 2,377 flops), scan shift through 36
chains and 40,057 flops, the four-state reset run, flat timing and port
clocks, the status latency above and the extra bench on both netlists.

.. list-table:: Top of release 1.2 (run 16) and the ECO's top (run 18)
   :header-rows: 1

   * - Figure
     - 1.2
     - ECO
   * - Synthesized cells, registers
     - 6,101, 2,354
     - 6,178, 2,381
   * - Placed cells
     - 10,505
     - 10,629 (165 added, 41 removed, none moved or resized)
   * - Nets rerouted
     -
     - 300 by sign-off's count, of which 254 had their pins changed
   * - Standard-cell area
     - 1,589.7 um2
     - 1,606.1 um2
   * - Setup at SS, hold at FF
     - +41.2 ps, +6.3 ps
     - +41.1 ps, +6.3 ps
   * - Flat timing: setup, hold, least late and early margins
     - +14.0, +6.2, 125.6 and 21.5 ps
     - +14.0, +6.2, 120.8 and 21.5 ps
   * - Port clocks (flat, FF)
     - within 10.9 ps
     - within 10.9 ps
   * - Power on the workload
     - 137.03 mW
     - 137.08 mW
   * - IR drop, SLVT share
     - 0.727%, 4.4%
     - 0.727%, 4.5%
   * - Coverage of the top, lines and branches
     - 97.2%, 93.9%
     - 97.3%, 94.0%
   * - Mutants of the top
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, the same survivors
   * - Status runs of the ECO's bench, RTL and final netlist
     - 5 of 5 fail
     - 5 of 5 pass

The least late margin fell by 4.8 ps on the same bus, ``cfg_prb_count`` of
``u_ant1``. Its wires are unchanged, but one of its two repair buffers,
``rebuffer816``, stands in the ECO's region, and the new wires beside it
make it and the next buffer 3.4 ps slower. The SRAM figures in the power are
estimates, as in 1.2.

Status runs on both releases
----------------------------

``make netlist-bench`` runs the ECO's extra bench on the final netlists of
both tops, since the sign-off command runs it on the RTL alone. On 1.2:

.. code-block:: text

   fail  +test=arrival +seed=13                    t = -5, after the start of symbol 4: status 0201, the model gives 0221
   fail  +test=second_start +seed=14               second start at +20: the first start's status 0521 was never read
   fail  +test=mid_re_abandon +seed=7 +fast_from_end=0   after the start of symbol 4: status 0201, expected flags 91 and count 2
   fail  +test=mid_re_abandon +seed=7 +fast_from_end=1   (the same)
   fail  +test=mid_re_abandon +seed=7 +fast_from_end=2   (the same)
   PASS netlist bench: 12 runs of the extra bench on build, the five status runs failing as required

and on the ECO ``PASS netlist bench: 12 runs of the extra bench on
build/eco``, every run passing. On the RTL of 1.2, under the sign-off
command (``-D design=design.json -D top=build/kootenay_ce``), coverage stops
at the first of them:

.. code-block:: text

   ERROR coverage  run test=arrival,seed=13 of kootenay_ce_extra_tb does not pass: ... cycle 4082:
                   t = -5, after the start of symbol 4: status 0201, the model gives 0221

On the 1.2 RTL ``arrival`` fails at t = -5 to -1 (status 0201, 0301, 0401,
0501 and 0601, where the model sets bit 4+a) and passes at -6, 0 and +1.
``second_start`` fails only at 20 cycles: at 1 cycle the ring reads only the
second status on both releases, and at 2 to 4 cycles the wrong first status
of 1.2 is the same word as the status before the first start.

.. image:: ../doc/images/kootenay_ce_eco_region.png
   :width: 600

The ECO's region in the spine: the new cells in green, the new registers in
red, the readout's cells of 1.2 in yellow. ``doc/images/kootenay_ce_eco.png``
shows the whole top.

Not checked
-----------

The sign-off command's frozen check does not compare fillers, so the refill
of the region (and of the dead cells' sites) is seen only by DRC and LVS.
The extra bench runs on the netlists only in the project's own
``netlist-bench``, without delays. Scan in the new flops is checked by the
shift simulation, not by a pattern that exercises their capture.
