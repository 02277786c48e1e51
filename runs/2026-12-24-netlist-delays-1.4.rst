Extra bench on the final netlists of 1.4 with delays
====================================================

Run: ``make netlist-bench-delays`` at commit 198f5af on the partition of
release 1.4 and the first layout of its top (final DEF of 15:23, with the
readout RTL of 1.2), copied into the build folder, with
``DELAY_RUNS`` naming the five short runs. The rows ran through the target's
script with the same options, a level and corner at a time, and the
partition's row at SS with commit 93f710b, whose partition-level runs are
the same.

Until now the extra bench ran on the final netlists only without delays.
The new target runs the extra bench of each level's sign-off configuration
on the final netlists with the SDF that the router's timer writes from the
final netlist and the extracted parasitics, at SS on the late values and at
FF on the early ones. At the partition level the top is RTL with the
partition's netlist in each copy, and at the top level the top's SDF is
flat, with the clock tree from the pin down into the partitions. How the
runs are built and judged is in Kootenay-CE verification, section "Extra
bench on the final netlists with delays".

.. code-block:: text

   PASS sdf ce_antenna ss: ..., 832 drivers without parasitics, clock arrivals clk 261.7 9480
   PASS sdf kootenay_ce ss: ..., 4438 drivers without parasitics, clock arrivals clk 488.6 40228, ring_clk 207.8 155
   PASS sdf ce_antenna ff: ..., 832 drivers without parasitics, clock arrivals clk 145.1 9480
   PASS sdf kootenay_ce ff: ..., 4438 drivers without parasitics, clock arrivals clk 284.8 40228, ring_clk 118.7 155

Each SDF takes 4 to 20 seconds. The short runs took 75 to 212 seconds and
the rows 31 to 36 minutes, one thread a run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - No delays
     - ``ce_antenna`` SS
     - ``ce_antenna`` FF
     - ``kootenay_ce`` SS
     - ``kootenay_ce`` FF
   * - ``abandon`` (2), ``mid_re_reset``, ``mid_re_start``, ``mid_re_abandon``
     - 5 of 5 pass at each level
     - 5 of 5 pass
     - 5 of 5 pass
     - 0 of 5, each failing in cycle 1 alone
     - 5 of 5 pass
   * - ``row``
     - pass at each level
     - pass
     - pass
     - fails in cycle 1 alone
     - pass
   * - ``row_read``
     - pass at each level
     - stopped at symbol 3 of 15
     - not run
     - stopped, had failed in cycle 1
     - not run

.. code-block:: text

   pass   ce_antenna ss        +test=abandon +seed=3                 7252 cycles   170.5 s, 4412 at start-up
   pass   kootenay_ce ff       +test=mid_re_reset +seed=5            6986 cycles   196.9 s, 2642 at start-up
   fail   kootenay_ce ss       +test=abandon +seed=3                 7252 cycles   179.0 s, 2939 at start-up, 7 at synchronizers  ERROR: tb/kootenay_ce_extra_tb.sv:141: cycle 1: hword_valid x, hword_ready x and llr_out_valid x in a core reset
   PASS netlist bench ff: 10 runs of the extra bench on ce_antenna and kootenay_ce in build, 648 s
   FAIL netlist bench ss: 5 of 10 runs failed, 10 runs of the extra bench on ce_antenna and kootenay_ce in build, 603 s

The top's failure at SS
-----------------------

The bench lets ``rst_n`` fall 226 ps after time zero, a quarter period
before the first edge at the clock pin. The reset reaches the core reset
synchronizer's clear in 190 ps at SS, but the path from the synchronizer on
into the spine's synchronous resets is not timed, and at SS it reaches the
readout's ``hword_valid`` register only after that register's first edge.
A dump of the first 2.6 ns shows the register's output net falling at
1,941 ps, after the second edge, so the bench reads x in cycle 1. At FF the
reset is in time and the same runs pass. The rest of every SS run at the top
matched the model. This needs a decision on the interface (one more cycle
after a reset that falls close to an edge) or on the constraints (time the
assertion path into the spine).

A first try delayed ``rst_n`` and ``ring_rst_n`` at the top like the other
inputs, and the top then failed in cycle 1 at FF too. Their constraints time
them from the port alone, so the wrapper now passes them straight through.

Seen to fail
------------

With the clock-to-output delay of ``u_descramble.expecting`` raised from
61 ps to 1,000 ps in a copy of the partition's SS SDF, ``test=mid_re_start``
failed at the partition level (``cycle 3289: H word of index 0 (request in
cycle 3283) differs``).

Not checked
-----------

``test=row_read`` did not finish with delays at either level, since it takes
about two hours a run, and it ran without delays only. The top of 1.4 with
the merged readout fix was not yet laid out, so the status runs of 1.3 did
not run here. The TT corner was not run. The simulator left 760 of 589,474
interconnect delays at the top and 158 of 141,541 at the partition
unapplied without naming them.
