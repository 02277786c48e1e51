Reset assertion on the release 1.4 top
======================================

Run: ``make reset-path`` on the routed build of release 1.4 (run 22), and
``signoff run signoff/kootenay_ce_reset.toml --only timing`` with that
configuration's layout pointed at the same top (run 23). The reset
assertion's bounds are the file ``constraints/kootenay_ce.reset.sdc``, which
the configuration reads after the functional constraints.

The reset pins assert the domains through the synchronizers' clear, and until
now no constraint bounded that path. When ``rst_n`` falls 226 ps (a quarter
period) before a ``clk`` edge at the pins, ``hword_valid``, ``hword_ready``
and ``llr_out_valid`` must be low from that edge on, and ``ring_out_valid``
likewise 1000 ps after ``ring_rst_n`` falls. The specification derives the
requirement and the bounds under "Reset assertion". This record is the state
of 1.4 before the metal-only fix of 1.5.

Segments
--------

The router's timer at SS, flat with the partitions' parasitics. The clear arc
is the Liberty value at the slew and load on the layout times 1.05, and the
timer's own step agrees within 0.1 ps.

.. list-table:: Release 1.4 at SS (ps)
   :header-rows: 1

   * - Segment
     - ``hword_valid``
     - ``hword_ready``
     - ``llr_out_valid``
     - ``ring_out_valid``
   * - pin and driving cell
     - 6.4
     - 6.4
     - 6.4
     - 7.6
   * - buffers and wire to the clear pin
     - 198.9 (4 buffers)
     - 198.9
     - 198.9
     - 147.9 (3 buffers)
   * - clear to QN
     - 77.4
     - 77.4
     - 77.4
     - 78.3
   * - inverter and bypass AO22
     - 42.1
     - 42.1
     - 42.1
     - 76.6
   * - fan-out to D
     - 362.4 (6 cells)
     - 349.0 (7 cells)
     - 215.7 (4 cells)
     - 160.0 (3 cells)
   * - arrival at D
     - 687.3
     - 674.0
     - 540.6
     - 470.3
   * - early clock at the register
     - 447.1
     - 447.2
     - 441.6
     - 185.9
   * - setup time
     - 18.9
     - 17.0
     - 18.8
     - 18.7
   * - required
     - 624.2
     - 626.2
     - 618.8
     - 1137.2
   * - slack
     - -63.2
     - -47.8
     - 78.2
     - 666.8
   * - direct M7 branch, estimate
     - 450.6
     - 405.6
     - 399.8
     - 395.9

``rst_n`` enters at (138.3, 0.1) on the south edge, and the core synchronizer
sits at (134.4, 189.8), 194 um up the spine. ``hword_valid``'s register is
138 um further north and ``hword_ready``'s only 18 um, yet both take about
350 ps from the bypass, because the domain's reset reaches them through six
or seven cells of its buffer tree. The input side is close to what a direct
wire would give.

The direct branch is an estimate from distance alone. We route the pin to the
synchronizer on M7 with two BUFx4 repeaters, and the bypass output to the
register's own reset gate with one. Each stage is the BUFx4's Liberty delay
at SS into its share of wire plus the next pin, with an Elmore wire delay from
the kit's M7 figures (0.0125 kohm/um, 0.147 fF/um), all times 1.05. The clear
arc, the inverter, the AO22 and the register's last gate keep their delays as
laid. It leaves 170 to 220 ps of slack at each core compare point, so a
dedicated branch of the synchronizer's output is enough, and the input side
can stay.

The make output ends:

.. code-block:: text

   FAIL reset-path hword_valid: u_readout.word_valid$_SDFF_PP0_ D at 687.3 ps, required 624.2 ps, slack -63.2 ps
   FAIL reset-path hword_ready: u_readout.ready$_SDFFE_PP0P_ D at 674.0 ps, required 626.2 ps, slack -47.8 ps
   PASS reset-path llr_out_valid: u_llr_pipe.second_valid$_SDFF_PP0_ D at 540.6 ps, required 618.8 ps, slack 78.2 ps
   PASS reset-path ring_out_valid: u_ring_master.out_valid$_SDFF_PP0_ D at 470.3 ps, required 1137.2 ps, slack 666.8 ps
   FAIL reset-path ss: 2 of 4 compare points miss the assertion requirement

Constraint form
---------------

Both timers can time through a clear arc. The variable is
``sta_preset_clear_arcs_enabled`` in the router's timer and in OpenROAD 26Q2
alike, and both skip the arcs by default. The older name
``sta_preset_clr_arcs_enabled`` is known to neither, and setting it does
nothing. The functional constraints set the variable, so each
compare point needs one bound from its reset pin to its D pin, and the clear
arc is timed from the Liberty view at the slew and load of the layout in the
same way as any other cell. Each bound is the lead less 30 ps plus the
register's early clock arrival on the 1.4 tree (643.1, 643.2, 637.6 and
1155.8 ps). With ``-ignore_clock_latency`` both timers take off the library
setup time and nothing else, as in this line of sign-off's report:

.. code-block:: text

   0.6431    0.6431   max_delay
  -0.0188    0.6243   library setup time

Two other forms were rejected. A bound from stage 2's QN makes that pin a
startpoint and cuts every other path through it, so the release edge loses
its checks and five endpoints are left unconstrained. A split at the clear
pin leaves the falling edge unchecked there, because the clear pin's only
checks are recovery and removal on the rising edge.

With the clear arcs timed, the bounds of one period from each reset pin,
which have no ``-to``, reach through the clear into every register that the
domain's reset feeds directly (246 endpoints of the core, the least slack
42.5 ps at ``u_readout.flags_q[2]`` at SS, and 67 of the ring). A first
version ended them at the clear pins, but that meant changing the functional
constraints that built release 1.4, so they stay as they were, and the
assertion within one period into every such register is checked as well.

Results in both timers
----------------------

.. list-table:: Bound slacks on release 1.4 at SS (ps)
   :header-rows: 1

   * - Bound
     - Value
     - Router's timer
     - Sign-off
   * - ``rst_n`` to ``u_readout.word_valid``
     - 643.1
     - -63.2
     - -54.9
   * - ``rst_n`` to ``u_readout.ready``
     - 643.2
     - -47.8
     - -39.9
   * - ``rst_n`` to ``u_llr_pipe.second_valid``
     - 637.6
     - 78.1
     - 81.3
   * - ``ring_rst_n`` to ``u_ring_master.out_valid``
     - 1155.8
     - 666.7
     - 677.7

Sign-off extracts its own parasitics, which puts its arrivals about 8 ps
earlier. At FF all four bounds pass in the router's timer (289.4, 299.3, 352.5
and 914.0 ps), and at TT and FF sign-off's setup items are unchanged, so the
bounds are not the worst path there. Sign-off's timing group fails on this
line alone (run 23):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 93 s
           fail setup/func/SS: -0.054908 ns (at least 0), rst_n to u_readout.word_valid$_SDFF_PP0_/D; 2 of 5132 endpoints miss, by 0.09476 ns in all
   PASS  exceptions   3 of 3 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  constrained  19 of 19 items passed, 191 s
   PASS  sdc          21 of 21 items passed, 192 s
   figures: period_ns=0.9042 setup_slack_ns=-0.054908 hold_slack_ns=0.007965 timed_endpoints=11790 exceptions=24 excepted_endpoints=1452 max_delays_ns=17.984

Compared item by item with the sign-off report of release 1.4, nothing else
changed: every hold item, every other setup item, recovery, the clocks, the
electrical checks, ``sdc`` and ``constrained`` read the same. There are 24
exceptions instead of 20, the four new bounds, and ``max_delays_ns`` goes
from 14.904 to 17.984 ns. The excepted endpoints go from 834 to 1,452,
because the bounds of one period now reach through the clear arcs.

The release edge keeps its timing in both timers. Setup and hold paths
through stage 2's QN are still reported to every register of the domain. In
the router's timer the worst at SS runs to ``u_readout.flags_q[2]`` with
182.9 ps of setup slack, and at FF the least hold slack through QN is 65.4 ps
(65.5 before), against the unchanged worst hold of the top (10.0 ps). The
0.1 ps comes from QN's early slew, which the clear arc now also sets (18.0 ps
rising at SS instead of 20.4). OpenROAD, with the partition by its Liberty
view as sign-off times it, gives 181.8 ps and 65.3 ps for the same two paths.
``check_setup`` reports nothing in either timer.

The flat timing check judges the worst slack of its session, so on 1.4 it
fails at func SS on the same bound when it reads the reset assertion's file
(``FAIL flat timing func ss: setup worst slack -63.2 ps``), with every port
bus of the four copies met. At func FF it passes as before. It reads that
file only for the fixed top of 1.5, and the base's own checks time the
functional constraints alone, as release 1.4 did.

Not checked here
----------------

The hand-off of the fixed top writes the functional constraints with the
bounds and puts the clear-arc setting at the head of the file, since the
timer's write leaves it out. Synthesis and the base layout read the
functional constraints alone, so the new file changes neither.
