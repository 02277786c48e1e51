Reset runs and the extra bench with delays as a check, on 1.4
==============================================================

Run: commits 3d69a23 to ed92f97 on a copy of the routed build of release
1.4, both levels, with the SDFs that ``make bench-delays`` wrote from it.
The reset runs ran on the RTL in the project's four-state simulator, and
``make bench-delays DELAY_JOBS=6`` ran twice, once before and once after the
wrapper fix below.

Release 1.5 takes a core reset at edge k when ``rst_n`` falls at least a
quarter ``clk`` period (226 ps) before k at the pins, and leaves the outputs
of cycle k open for a later fall. The extra bench gains ``test=core_reset``
and ``test=ring_reset``, which put the fall 226 ps (1 ns for the ring) and
an eighth of a period before an edge with every output due high there
(Kootenay-CE verification, "Resets close to an edge"). ``make bench-delays``
runs 13 runs at SS and FF at both levels as a check of its own (same
document, "The check with delays").

The reset runs on the RTL
-------------------------

Both runs pass, with and without the window and partition monitors built
in, in about a second each.

.. code-block:: text

   core reset case early: rst_n falls 226 ps before edge 1511, all three outputs high after that edge without the reset: yes
   core reset case early: low from edge 1511 on, checked in cycles 1512 to 1542: hword_valid pass, hword_ready pass, llr_out_valid pass
   core reset case late: rst_n falls 113 ps before edge 4206, all three outputs high after that edge without the reset: yes
   core reset case late: low from edge 4207 on, checked in cycles 4208 to 4237: hword_valid pass, hword_ready pass, llr_out_valid pass
   ring reset case early: ring_rst_n falls 1000 ps before ring edge 348, ring_out_valid high after that edge without the reset: yes
   ring reset case late: ring_out_valid low from ring edge 694 on, checked in ring cycles 695 to 700: pass

Each check failed once on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Result
   * - ``+reset_lead_ps=-100`` (fall 100 ps after edge k)
     - both, RTL
     - first case fails on every output it judges
   * - ``+late_lead_ps=-1000`` (core), ``-5000`` (ring), fall after k+1
     - both, RTL
     - second case fails on every output it judges
   * - readout copy without the reset of ``word_valid``
     - ``test=core_reset``, RTL
     - ``cycle 1512: hword_valid 1 after the core reset``, first case only
   * - ``+reset_lead_ps=150``, 100, 60 and 20, inside the open window
     - ``test=core_reset``, top at SS
     - first case fails on ``hword_valid`` (and on ``hword_ready`` from
       100 ps down), as the check demands edge k
   * - the simulator told to apply the delays to port wires
     - ``test=ring_reset``, partition at FF
     - ``interconnect delays unapplied: 22 of 141541 ... in 4 scopes, 158 of
       141541 explained``

Results with delays on 1.4
--------------------------

.. list-table:: Second call, with scan_en and scan_mode undelayed: result and run time of one run on one thread
   :header-rows: 1

   * - Run
     - Cycles
     - ``ce_antenna`` SS
     - ``ce_antenna`` FF
     - ``kootenay_ce`` SS
     - ``kootenay_ce`` FF
   * - ``+test=abandon +seed=3``
     - 7,252
     - pass, 218 s
     - pass, 200 s
     - pass, 219 s
     - pass, 222 s
   * - ``+test=abandon +seed=4``
     - 7,230
     - pass, 208 s
     - pass, 187 s
     - pass, 212 s
     - pass, 216 s
   * - ``+test=mid_re_reset +seed=5``
     - 6,986
     - pass, 184 s
     - pass, 176 s
     - pass, 199 s
     - pass, 192 s
   * - ``+test=mid_re_start +seed=6``
     - 3,623
     - pass, 105 s
     - pass, 92 s
     - pass, 105 s
     - pass, 97 s
   * - ``+test=mid_re_abandon +seed=7``
     - 6,154
     - pass, 166 s
     - pass, 169 s
     - pass, 182 s
     - pass, 182 s
   * - ``+test=arrival +seed=13``
     - 14,694
     - pass, 411 s
     - pass, 423 s
     - pass, 440 s
     - pass, 472 s
   * - ``+test=second_start +seed=14``
     - 9,796
     - pass, 299 s
     - pass, 306 s
     - pass, 323 s
     - pass, 334 s
   * - ``+test=mid_re_abandon +seed=7 +fast_from_end=0``
     - 6,154
     - pass, 164 s
     - pass, 162 s
     - pass, 175 s
     - pass, 182 s
   * - ``+test=mid_re_abandon +seed=7 +fast_from_end=1``
     - 6,154
     - pass, 167 s
     - pass, 169 s
     - pass, 177 s
     - pass, 183 s
   * - ``+test=mid_re_abandon +seed=7 +fast_from_end=2``
     - 6,154
     - pass, 170 s
     - pass, 182 s
     - pass, 178 s
     - pass, 179 s
   * - ``+test=late_extra +seed=15``
     - 15,561
     - pass, 425 s
     - pass, 423 s
     - pass, 483 s
     - pass, 519 s
   * - ``+test=core_reset +seed=16``
     - 5,714
     - pass, 131 s
     - pass, 124 s
     - pass, 143 s
     - pass, 154 s
   * - ``+test=ring_reset +seed=17``
     - 4,535
     - pass, 108 s
     - pass, 107 s
     - pass, 118 s
     - pass, 114 s

The check passed, 52 of 52 runs, in 1,974 s of wall time with 6 jobs (the
runs alone 1,968 s, 11,473 s of run time in all). The first call took
2,322 s, of which about 60 s went to the SDFs and to a synthesis that a
changed tool file started, and it ran ``late_extra`` last. With delays the
simulator takes 30 to 38 cycles a second. The violations that a run does
not count fell with the new wrapper: at start-up from 4,412 to 372 at the
partition at SS, from 2,939 to 2,552 at the top at SS and from 2,642 to 0 at
the top at FF. The synchronizers' first stages had up to 7 in a run, and 6
fell in the window after a reset edge in ``test=core_reset`` at the top at
SS. None counted.

The first call of ``make bench-delays`` failed 13 of 52 runs, every run at
the top at SS and nothing else, each on the error of the record "Extra bench
on the final netlists of 1.4 with delays"::

   fail   kootenay_ce ss       +test=core_reset +seed=16             5714 cycles   129.4 s, 2939 at start-up, 2 at synchronizers, 6 after a reset edge  ERROR: tb/kootenay_ce_extra_tb.sv:147: cycle 1: hword_valid x, hword_ready x and llr_out_valid x in a core reset

In those same runs the reset cases passed at SS, so a fall 226 ps before an
edge in mid-traffic was taken at that edge, while the fall 226 ps after time
zero was not. The output register behind ``hword_valid`` is an SDFH flop on
an ungated leaf of the clock tree, and its scan enable comes from
``scan_en``, which the wrapper delayed by the mean clock arrival (489 ps at
SS) like any other input. The bench sets ``scan_en`` at time zero, so at the
first edges the flop's scan multiplexer still had an unknown select. A short
run at SS with a copy of the wrapper settles it:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Cycle 1 at the top, SS
   * - as in 1.4, both delayed
     - ``hword_valid x, hword_ready x and llr_out_valid x``
   * - ``scan_mode`` undelayed
     - same error
   * - ``scan_en`` undelayed
     - passes
   * - both undelayed
     - passes

The function constraints hold both at 0, so the wrapper now passes them
through undelayed, as it does the clocks and the resets. The second call of
the check ran with that wrapper.

The reset's assertion path at SS
--------------------------------

``test=core_reset`` at the top at SS with the first case's fall moved
closer to the edge gives the margin of the 1.4 top against the new rule.
``llr_out_valid`` was taken at k in every run. At FF the top took falls 100
and 60 ps before the edge at that edge on all three outputs.

.. list-table::
   :header-rows: 1

   * - Fall before edge k
     - ``hword_valid``
     - ``hword_ready``
   * - 226 ps (the rule)
     - low from k
     - low from k
   * - 150 ps
     - high in cycle k
     - low from k
   * - 100, 60 and 20 ps
     - high in cycle k
     - high in cycle k

So the 1.4 top meets the rule at SS in these runs, but with less than 76 ps
to spare on the path from ``rst_n`` through the synchronizer into the
readout. A fall an eighth of a period (113 ps) before the edge was low from
k+1 at every level and corner. The ring reset has far more room: at SS the
top takes a fall 500 ps before a ring edge at that edge, against the 1 ns of
the rule, and not one 200 ps before it.

Unapplied interconnect delays
-----------------------------

The simulator leaves out exactly the interconnect delays whose load is a
port of the annotated scope, from each level's output buffers to its output
ports. ``scripts/unapplied_delays.py`` lists them by net for each level and
corner, and every run of the check left exactly those out.

.. code-block:: text

   ce_antenna ss: 158 of 141541 interconnect delays end at a port of ce_antenna and are unapplied, up to 4.01 ps; 0 on clocks, 0 on resets, 150 on interface ports, 8 on scan ports
   kootenay_ce ss: 760 of 589474 interconnect delays end at a port of kootenay_ce and are unapplied, up to 6.55 ps; 0 on clocks, 0 on resets, 724 on interface ports, 36 on scan ports

None is on a clock or reset net. At the top 724 lie on the outputs that the
bench judges, the control outputs among them (``hword_valid`` 1.72 ps,
``hword_ready`` 0.72 ps, ``llr_out_valid`` 4.04 ps and ``ring_out_valid``
0.69 ps at SS), and every bench run exercises them. They are far too small
to move a sample at the next edge. With the simulator's port-wire option the
top applies all 589,474, but the partition still leaves 22 of 158 out in
each copy, which we did not trace.

For the configuration of release 1.5
------------------------------------

The reset runs belong in the extra bench of the top's configurations as
``"+test=core_reset +seed=16"`` and ``"+test=ring_reset +seed=17"``. Until
then ``make bench-delays`` adds them from ``RESET_RUNS``, and it runs a
configuration's own copy of a run only once.

Not checked
-----------

The rows were not run with delays, nor the TT corner. The ECO top was not
yet laid out, so ``DELAY_TOP_DIR`` was only run at its default. The
margins were swept at the top alone, in steps too coarse to give the path's
delay, and the reset runs did not run under the sign-off command, whose
extra bench does not hold them yet. They did run on the RTL beside every
other run of the extra bench, with both monitors built in (15 runs in 14 s,
six at once), and the old runs kept their cycle counts.
