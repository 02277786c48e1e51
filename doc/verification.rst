Kootenay-CE verification
========================

One self-checking testbench, ``tb/kootenay_ce_tb.sv``, checks ``kootenay_ce``
from its ports. It plays the FFT, the MIMO detector, the LLR decoder side and
the master of the register ring, and it tests the partition ``ce_antenna``
where it stands, in all four instances. The bench is written from the
Kootenay-CE interface and takes every expected H word from outside the
design: either from the reference model's cases in ``tests/cases/``, or, for
the error and reset cases that the model does not describe, from reference
symbols that the bench runs itself from a clean core reset earlier in the same
run.

How the bench judges
--------------------

Two monitors, one on ``clk`` and one on ``ring_clk``, judge every cycle of
every run. The test that a run selects only drives stimulus and reads the
status register at the points that it names.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - ``hword_valid``
     - high exactly 6 cycles after each request accepted out of reset, and in
       no other cycle
   * - ``hword_data``
     - a served request (``hword_ready`` high in the request's cycle, index
       below 3P) returns the expected word, all 528 bits; any other request
       returns all zeros; a port that the mask leaves out reads zero in every
       served word
   * - ``hword_ready``
     - rises only after the last RE of a symbol that must complete, is low in
       the cycle after an accepted ``fft_sym_start``, and falls at no other
       time except in a reset
   * - ``llr_out_*``
     - every beat exactly 2 cycles later with its data, and no other valid
   * - ``ring_out_*``
     - every frame answered exactly 2 ``ring_clk`` cycles later; the monitor
       keeps its own copy of the three settings registers, so that responses,
       limits (a write of 0 stores 1, above 273 stores 273), unused bits, hop
       counts and passing frames are all checked; status responses are
       recorded for the test
   * - resets
     - ``hword_valid``, ``hword_ready`` and ``llr_out_valid`` are low from
       the first edge that samples ``rst_n`` low until it rises, and
       ``ring_out_valid`` likewise for ``ring_rst_n``; no control output is
       unknown once the domain accepts transfers again

A request, beat or frame that a reset cuts off may be lost, but if its answer
comes, it must be exact. Nothing is judged before the first reset has acted,
so the bench also runs from a random start state. Any error fails the run,
which stops after 20 errors, and a watchdog ends it after 400 us of simulated
time.

Stimulus
--------

Every run starts with both resets at their minimum lengths together (32
``clk`` and 8 ``ring_clk`` cycles). Every later reset is asserted at a random
point of a cycle and also lasts exactly its minimum. In the first cycle that
accepts transfers after each core reset the bench sends a request, an LLR beat
and an RE on all four streams, and after each ring reset a read frame.

Symbols are sent with the settings programmed through ring frames. The bench
writes all three registers back to back and allows 48 ``ring_clk`` cycles for
them to reach the core. The symbol start carries the case's seed, and the
first RE follows 32 cycles later. The streams are either aligned at one RE per
cycle, or each stream has random single-cycle gaps and pauses of up to 30
cycles while no stream leads the slowest by more than 24 REs. Requests come as
bursts of every index in order, as random patterns that mix indices in range,
at the edge 3P, and up to 1023, and in the cycle of each symbol start and the
one after it. During the REs of a symbol, random requests test the zero words
while the estimates are not ready. From the last RE until a few cycles after
``hword_ready`` rises a request comes in every cycle, half of them for the
four pairs written last, so that the first cycles of ``hword_ready`` are read
too. LLR beats come at random in 30% to 75% of all cycles.

Test plan
---------

The sign-off command runs the twelve runs of ``design.json``. Each run is
named by its plusargs and can be repeated alone with them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - case ``workload``: three 273-PRB symbols, aligned streams, a burst of
       819 requests after each, LLR traffic in 75% of cycles; prints
       ``FIGURE symbol_cycles`` (first RE to ``hword_ready``, worst symbol)
       and ``FIGURE readout_cycles`` (first request to last H word,
       inclusive) and fails above 3,400 and 826; gives the activity for power
   * - ``test=cases`` (two seeds)
     - cases ``dr1_flat`` (DR-1), ``dr3_spread`` (DR-3), ``small_prb`` (1, 2
       and 3 PRBs), ``snr``, ``noise_recovery`` and ``saturation``, each from
       a core reset; the seed decides per case whether the streams have gaps
       and whether the next symbol's settings are written during the current
       symbol, which must not change it, and per symbol whether the next
       symbol starts right after its last RE, before it completes
   * - ``test=masks``
     - ``dr5_mask`` (mask 0011 with data on the odd subcarriers, then 0000,
       DR-5) and ``dr6_remask`` (DR-6), with the status read after every
       symbol
   * - ``test=skew`` (two seeds)
     - DR-8: ``small_prb``, ``dr1_flat`` and ``dr3_spread`` with skewed
       streams and gaps; every estimate must match the model and the status
       after every symbol must show no error; the run fails unless some
       symbol reached the full skew of 24 REs
   * - ``test=re_errors``
     - REs with no symbol start, 5 extra REs on antenna 1, 3 extra REs on
       antenna 2 after ``hword_ready`` rose, 3 missing REs on antenna 2
       followed by the next start, streams that start 1 to 4 cycles after
       the symbol start (each antenna with every delay in turn), a second
       start while all streams still owe REs, and antenna 3 held back until
       the others are done, so that the sequence generator drops it; each
       against reference symbols and the status flags
   * - ``test=resets``
     - the node's registers, limits, hop counts and passing frames; a core
       reset alone at a random point of a symbol while the ring is polled; a
       symbol start in the first cycle after a core reset (skipped); a ring
       reset alone during a symbol, which must not disturb it, and whose
       reset values (273 PRBs) must then reach the core, so that a symbol of
       3 PRBs does not complete; both resets together and overlapping,
       during a symbol
   * - ``test=sweep_ring_settings``
     - DR-4: a ring reset in each of 20 ``ring_clk`` cycles from the first of
       three settings writes; a symbol started while the ring is in reset
       must match one of the settings that the writes passed through, and
       its status too
   * - ``test=sweep_core_settings``
     - DR-4: a core reset in each of 72 ``clk`` cycles from the first of
       three settings writes; the ring side must resend, and the two symbols
       after the reset must match a clean start with the new settings
   * - ``test=sweep_ring_status``
     - DR-4: a ring reset in each of 16 ``ring_clk`` cycles around the status
       transfer that follows a completed symbol, with the status polled in
       every ring cycle
   * - ``test=sweep_core_status``
     - DR-4: the same with a core reset in each of 48 ``clk`` cycles

In the settings sweeps the writes go from 1 PRB, mask 1111 and regularization
0x0100 to 2 PRBs, mask 0101 and 0x0c00, so that every intermediate state gives
other estimates. A first symbol after the reset sets the tracked noise,
because the regularization has no effect while the noise is zero. The bench
fails a sweep that cannot tell two of these states apart, or whose offsets do
not reach from the old outcome to the new one. In the status sweeps every
polled value must be the old status, the new one or, after the reset, a reset
value, and the sweep starts at an offset measured on a symbol without a reset.

Rules taken where the interface leaves timing open
--------------------------------------------------

* A reset ends at the second ``clk`` (or ``ring_clk``) edge after its pin
  rises, which is the output of the two-stage synchronizer, so the first
  cycle that accepts transfers is the one after that edge.
* A settings write, the resend after a reset and the status of a completed
  symbol reach the other side within 48 ``ring_clk`` cycles.
* A core reset clears the status, including the count of completed symbols,
  so the status reads 0x0001 once the settings have arrived.
* When a start abandons a symbol, bit 2 and the antenna's bit of 7 to 4 are
  set from that start until the next symbol completes. A symbol start skipped
  for lack of settings does not count as completed.
* A symbol whose successor starts before it completes is processed in full
  (its noise reaches the next symbol), but it does not count as completed in
  the status, since its estimates never became ready.
* An RE within a few cycles of the start may or may not have its sequence
  value, so the bench makes the first 32 REs of such a symbol zero and
  accepts either flag, and every later RE must find its own value.
* Extra REs after ``hword_ready`` has risen set the antenna's error bit.
* A dropped antenna still completes its symbol with the REs it gets.

Results
-------

All twelve runs pass on the RTL, and again in the project's four-state
simulator, both from the normal start and from random start states. The
runs take 4.0 s in all under the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - ``test=workload``
     - 13,469
   * - ``test=cases``
     - 10,358 and 10,690
   * - ``test=masks``
     - 5,898
   * - ``test=skew``
     - 5,628 and 5,668
   * - ``test=re_errors``
     - 10,154
   * - ``test=resets``
     - 7,973
   * - ``test=sweep_ring_settings``
     - 22,809
   * - ``test=sweep_core_settings``
     - 64,407
   * - ``test=sweep_ring_status``
     - 13,123
   * - ``test=sweep_core_status``
     - 23,407

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cycles from the first RE of a 273-PRB symbol to ``hword_ready``
     - 3,400
     - 3,370
   * - cycles from the first of 819 back-to-back requests to the last H word
     - 826
     - 825

The mutant check of the top's configuration catches 29 of 30 drawn mutants,
and 17 of 20 in control logic (bars 26 and 14). A second draw catches 26 of 30
and 16 of 20. Most survivors change the design only where no legal input
leads: the scan-mode bypass of the reset synchronizers, a reset of solver
slots that drain before the next symbol's data can arrive, the late-value
path of the sequence FIFO, which the sequence generator is fast enough never
to need, and the write of one entry of that FIFO. A few sit in datapath bits
whose effect the rounding of the noise hides.

Each check of the bench was seen to fail on a broken copy of the bench, of
its inputs or of the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - one bit of one expected H word inverted
     - ``H word of index 5 ... differs``
   * - read latency taken as 7
     - ``hword_valid without a request six cycles before``
   * - LLR latency taken as 3
     - ``llr_out_valid without an LLR beat two cycles before``
   * - ring latency taken as 1
     - ``ring frame got no answer two ring cycles later``
   * - one hex digit changed in ``small_prb.h.hex``
     - ``H word of index 5 ... differs``
   * - ``dr1_flat.re.hex`` three lines short
     - ``RE file does not hold 240 words``
   * - ``snr.sym.hex`` missing
     - ``symbol list missing``
   * - a partition that ignores the regularization
     - ``settings 2 and 3 give the same estimates``
   * - the ring reset left out before the symbol of 3 PRBs
     - ``hword_ready rose although no symbol can be complete``
   * - a readout that ignores errors once ``hword_ready`` is high
     - ``extra REs after the symbol completed: status 0201``
   * - a descrambler that never owes a sequence value
     - ``H word of index 10 ... differs``
   * - streams of the DR-8 run skewed by up to 60 REs
     - ``H word of index 21 ... differs``

Not covered
-----------

``hword_data`` in cycles without ``hword_valid`` is not specified and not
checked. The partition's saturation flags (``est_status`` bits 2 and 3) do not
reach the status register, so only the estimates of the ``saturation`` case
cover them. Scan shift is left to the scan simulation.

Surviving mutants
-----------------

The partition's draw leaves four survivors, each on a behaviour that only the
partition's own ports show, while the partition is tested where it stands,
through the top:

- ``hreq_valid_q`` stuck at 1 in ``ce_antenna``: ``hpart_data`` then changes in
  cycles with no request, but the spine captures it only six cycles after a
  request, so the H words are unchanged.
- ``seq_present`` stuck at 1 in ``ce_descramble``: a late sequence value
  returns one credit too many. The spine's credit count then runs ahead, which
  no legal stream turns into a wrong estimate within a symbol.
- ``noise_saturated`` kept at 1 in ``ce_tracker``: ``est_status`` bit 3 stays
  set after a saturated symbol, and the spine does not forward bit 3.
- ``seq_owed[3]`` stuck at 0 in ``ce_descramble`` (control): only more than
  eight owed values reach bit 3, which needs a stream more than 16 REs ahead
  of its sequence.

A partition-level bench would see the first three at the partition's pins.
The score is 27 of 30 (one more proved equivalent) and 19 of 20 in control logic, against bars of 26 and 14.
