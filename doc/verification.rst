Kootenay-CE verification
========================

One self-checking testbench, ``tb/kootenay_ce_tb.sv``, checks ``kootenay_ce``
from its ports. It plays the FFT, the MIMO detector, the LLR decoder side and
the master of the register ring, and it tests the partition ``ce_antenna``
where it stands, in all four instances. Because a bench that sign-off builds
may not look inside the design, it also drives a fifth copy of
``ce_antenna`` of its own, as the spine drives its partitions, and judges
that copy at the partition's pins. The bench is written from the Kootenay-CE
interface and takes every expected value from outside the design: either
from the reference model's cases in ``tests/cases/``, or, for the error and
reset cases that the model does not describe, from reference symbols that
the bench runs itself from a clean core reset earlier in the same run.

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

The bench's own partition is judged in every cycle after its reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Rule
   * - ``hpart_data``
     - three cycles after each request at the pin, the request's four
       estimates (all 128 bits of the model's word for that antenna) while
       ``est_done`` is high and the index is below 3P, and unchanged in every
       cycle with no request three cycles before
   * - ``est_done``
     - low from the second cycle after ``re_sym_start``, rises only once every
       RE of a symbol that can complete has been sent, within 1,000 cycles,
       and never for a symbol with an RE above the legal rate
   * - ``est_status``
     - while ``est_done`` is high, the model's two saturation flags of that
       antenna and symbol in bits 3 and 2, and bit 0 only for a symbol whose
       sequence came late. Bit 1 must be set once an RE above the legal rate
       has come
   * - ``hpart_noise``
     - while ``est_done`` is high, the model's noise of that antenna
   * - ``seq_credit``
     - never more credits than values sent since the symbol start, and
       exactly 6P once ``est_done`` rises, where credits in the 8 cycles after
       the start belong to the symbol before

Built with ``+define+CE_WINDOW_MONITOR``, the bench also watches the pair FIFO
of all eight window units inside the design (R4-1). A pair pushed while its
FIFO holds six pairs fails the run, and so does a window that changes while
it is offered and not yet taken. The monitor prints ``FIGURE
window_fifo_fill``, the highest fill of the run, and the highest fill of each
part of ``test=rate``. The sign-off builds leave it out, since they may not
name anything inside the design. Built against a netlist without the window
units the bench does not compile, and a run in which the monitor sees no pair
fails, so the monitor can never pass without having looked.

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
first RE follows 32 cycles later. No stream carries more than one RE in any
two cycles, except for the single RE that ``test=re_errors`` sends above the
legal rate. The streams are either aligned at the fastest legal rate (one RE
every second cycle), or each stream has random single-cycle gaps and pauses of
up to 30 cycles while no stream leads the slowest by more than 24 REs, or
every stream sends one RE every third cycle. Requests come as bursts of every
index in order, as random patterns that mix indices in range, at the edge 3P,
and up to 1023, and in the cycle of each symbol start and the one after it.
During the REs of a symbol, random requests test the zero words while the
estimates are not ready. From the last RE until a few cycles after
``hword_ready`` rises a request comes in every cycle, half of them for the
four pairs written last, so that the first cycles of ``hword_ready`` are read
too. LLR beats come at random in 30% to 75% of all cycles.

The bench's own partition gets the REs of one antenna of a model case, drawn
per case, at the fastest legal rate with up to 40% random gaps. Its sequence
values come from the bench's own Gold generator (TS 38.211 section 5.2.1), one
a cycle against credits, as the spine sends them: 24 credits at the start and
none sent in the start cycle. A paced sequence sends value m+1 with RE 2m+1,
which pops value m, so that the FIFO is written and read in the same cycle
while it holds one value. A late sequence holds every value back until 20 to
24 REs have been sent, so that more than eight values are owed. Once
``est_done`` rises, the bench requests every index in order with random
pauses and then random indices, some at 3P and above, and it drives a random
index in every cycle without a request.

Test plan
---------

The sign-off command runs the twelve runs of ``design.json``, which is as many
as it takes, so the mask cases run in ``test=cases``. Each run is named by its
plusargs and can be repeated alone with them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - R4-3: case ``workload``, three 273-PRB symbols with every stream at the
       fastest legal rate and the streams at the skew limit (one starts 48
       cycles, 24 REs, after another, and the last one is a different antenna
       in each symbol), a burst of 819 requests after each, LLR traffic in 75%
       of cycles; prints ``FIGURE symbol_cycles`` (first RE on any stream to
       ``hword_ready``, worst symbol) and ``FIGURE readout_cycles`` (first
       request to last H word, inclusive) and fails above 6,800 and 826, or
       unless the streams were 24 REs apart; gives the activity for power
   * - ``test=cases`` (two seeds)
     - cases ``dr1_flat`` (DR-1), ``dr3_spread`` (DR-3), ``small_prb`` (1, 2
       and 3 PRBs), ``snr``, ``noise_recovery``, ``saturation`` and
       ``noise_kept`` (a saturated noise kept by a symbol with mask 0000),
       each from a core reset; the seed decides per case whether the streams
       have gaps and whether the next symbol's settings are written during
       the current symbol, which must not change it, and per symbol whether
       the next symbol starts right after its last RE, before it completes.
       Then ``dr5_mask`` (mask 0011 with data on the odd subcarriers, then
       0000, DR-5), ``dr6_remask`` (DR-6) and ``mask_b`` (port B alone in a
       group), with the status read after every symbol. Last, the bench's
       own partition runs ``small_prb`` with a paced sequence,
       ``saturation`` and ``noise_kept``, ``seq_late`` with a late sequence
       and ``rate_error`` with an RE above the legal rate
   * - ``test=rate``
     - R4-2: case ``rate_gaps`` (20 PRBs at 15 dB, then 273 PRBs at a
       regularization of 8.0) three times from a core reset, at the fastest
       legal rate, with random gaps and skew, and at one RE every third
       cycle; every H word must equal the model's, so all three give the same
       words. 799 pairs of the long symbol read the terms of pair n-20, and
       the case generator fails unless a delay of 19, 3 or 2 pairs would
       change at least 700 of its 819 words. R4-1: ``small_prb`` at the
       fastest legal rate, then ``back_to_back`` (three symbols in a row of
       each of 1, 2 and 3 PRBs) and ``workload``, in which each symbol after
       the first of a row starts in the cycle after the last RE of the one
       before; the last symbol of each row must give the model's H words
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
       against reference symbols and the status flags. Then, each from a core
       reset, RE 25 of antenna 1 and RE 30 of antenna 3 follow the RE before
       in the next cycle (case ``rate_error``): ``hword_ready`` must not rise
       for that symbol, the status after the next start must flag that
       antenna alone (bit 4+a, not bit 2, count unchanged), and the next two
       symbols must give the model's H words and count as completed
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
* The interface does not say what a symbol abandoned for an RE above the
  legal rate leaves in that antenna's tracker. The first symbol after it is
  therefore solved with a regularization of 0, whose estimates do not depend
  on the noise held, and the second one uses the noise of the first. The
  extra bench checks the same case under regularization, with the outcome
  taken from the specification (see `Extra bench`_).
* At the partition's pins ``est_done`` falls in the second cycle after
  ``re_sym_start`` (its port register and the flag register), and
  ``est_status`` and ``hpart_noise`` hold the last symbol's values while
  ``est_done`` is high.
* The partition gets requests only while ``est_done`` is high, as the spine
  sends them, and a sequence value that comes with ``re_sym_start`` belongs
  to the symbol before, so the bench's partition gets its first value in the
  cycle after the start.

Results
-------

All twelve runs pass on the RTL under the sign-off command, which takes
7.5 s for them, and again in the project's four-state simulator with the
window FIFO monitor built in, both from the normal start and from random start
states. The sign-off command's gate-level check passes too, at both levels, on
the synthesized and final netlists in the build folder, from three random
starts and from all ones. In the partition's check the bench's own partition
is a netlist too.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
   * - ``test=workload``
     - 23,407
   * - ``test=cases``
     - 30,184 and 31,449
   * - ``test=rate``
     - 61,610
   * - ``test=skew``
     - 7,522 and 7,548
   * - ``test=re_errors``
     - 15,641
   * - ``test=resets``
     - 10,530
   * - ``test=sweep_ring_settings``
     - 22,849
   * - ``test=sweep_core_settings``
     - 64,721
   * - ``test=sweep_ring_status``
     - 13,035
   * - ``test=sweep_core_status``
     - 23,177

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
     - Measured
   * - cycles from the first RE of a 273-PRB symbol to ``hword_ready``
     - ``test=workload``
     - 6,800
     - 6,682
   * - cycles from the first of 819 back-to-back requests to the last H word
     - ``test=workload``
     - 826
     - 825
   * - highest window FIFO fill, of 6 pairs, three 273-PRB symbols at the
       skew limit
     - ``test=workload``
     -
     - 2
   * - highest window FIFO fill, ``rate_gaps`` at each timing and
       ``small_prb``
     - ``test=rate``
     -
     - 2
   * - highest window FIFO fill, ``back_to_back`` and three 273-PRB symbols
       back to back
     - ``test=rate``
     -
     - 3

No run pushed a pair into a full window FIFO, and no window changed before
the solver took it. The fill of 3 came at the start of a symbol that follows
the one before at once, whose first pairs arrive while the solver still takes
the windows cut at the end of the one before (the third 3-PRB symbol of
``back_to_back``). The two simulators start such a symbol in the first or the
second cycle after the last RE, and the 273-PRB row reached 3 in the
four-state simulator and 2 under the sign-off command.

The mutant check catches these mutants. Without the bench's own partition
the partition's draw gave 26 of 30 and 19 of 20, and the top's the same
figures as now.

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - In control logic
     - Bars
   * - ``ce_antenna``, release 1.1
     - 30 of 30, one more proved equivalent
     - 20 of 20
     - 26 and 14
   * - ``kootenay_ce``, release 1.1
     - 28 of 30, two more proved equivalent
     - 18 of 20, one more proved equivalent
     - 26 and 14
   * - ``ce_antenna``, release 1.2
     - 30 of 30
     - 20 of 20
     - 26 and 14
   * - ``kootenay_ce``, release 1.2
     - 28 of 30
     - 17 of 20
     - 26 and 14
   * - ``ce_antenna``, release 1.4
     - 30 of 30
     - 20 of 20
     - 26 and 14
   * - ``kootenay_ce``, release 1.4
     - 28 of 30
     - 17 of 20
     - 26 and 14

On release 1.1 the runs covered 96.5% of the partition's lines and 92.9% of
its branches, and 97.2% and 94.1% at the top, against 90%. On the gated RTL
of release 1.2 they cover 96.6% and 92.7% (663 of 715 branches) of the
partition, and 97.2% and 93.9% at the top. The uncovered lines and branches
are the ones of 1.1. Each bank that moved behind a clock gate without an
enable of its own in its always block took two covered branch points with
it, which lowered the share. This is below the 1.1 figures, and listed in
the README's open items. On the merged RTL of release 1.4, with the status
runs in both levels' configurations, the runs cover 96.6% and 92.7% (1,291 of
1,337 lines, 663 of 715 branches) of the partition and 97.3% and 94.0%
(1,636 of 1,682 lines, 808 of 860 branches) of the top. The 52 uncovered
points are the same at both levels, so the spine is covered in full. The
locked bench alone covers 92.6% of the partition's branches and 93.8% of the
top's.

The clock gates that release 1.2 added to the spine are also proved to
change nothing (``make spine-equiv``). The fan-out, the readout and the ring
node, each alone, and the whole spine with the partitions as black boxes are
synthesized from the 1.2 RTL, and each netlist is proved equal to its own RTL
and to the RTL of release 1.1, in functional mode (``scan_en`` and
``scan_mode`` at 0) and with every clock gate taken as the enable of its
bank. Every output, and every pin of the four partitions, agrees in every
cycle for every input sequence. The registers are matched by the proof and not
paired by name, because the new gates have no twin in 1.1. Glitches and
crossings of the two clocks are left to the crossing check, and scan to the
scan simulation. The record "Equivalence of the spine with release 1.1" gives
the figures, the run on a broken gate enable that fails, and what stays
unproved.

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
   * - workload streams 20 REs apart instead of 24
     - ``the streams of the workload were not 24 REs apart``
   * - symbol goal taken as 6,650
     - ``symbol 0 took 6681 cycles, goal 6650``
   * - ``rate_gaps`` generated with a delay of 19 pairs
     - ``H word of index 816 ... differs``
   * - no RE above the legal rate in ``test=re_errors``
     - ``hword_ready rose although no symbol can be complete``
   * - status after that symbol expected with bit 2
     - ``status 0021, expected flags 25 and count 0``
   * - the partition's request register stuck at 1
     - ``partition: hpart_data changed without a request three cycles before``
   * - a credit for every odd RE, with or without a value
     - ``partition: 1 credits for 0 sequence values sent``
   * - bit 3 of the count of owed values lost
     - ``partition: 40 credits for the 48 sequence values of the symbol``
   * - entry 0 of the sequence FIFO not written while it is read with one
       value in it
     - ``partition: hpart_noise 46447, expected 39``
   * - the solver's port A enable stuck at 1 in the residual
     - ``H word of index 14 ... differs`` (``mask_b``)
   * - the noise flag kept after a symbol with mask 0000
     - ``partition: est_status 1000, expected 0000``
   * - the sequence generator enabled in the cycle after a start
     - ``H word of index 1 ... differs`` (``test=rate``, start right after
       the last RE)
   * - expected ``hpart_data`` taken from the next antenna
     - ``partition: hpart_data of index 0 differs``
   * - expected sequence flag inverted
     - ``partition: est_status 0000, expected 0001``
   * - ``est_done`` expected to fall three cycles after the start
     - ``partition: est_done fell other than two cycles after a start``
   * - a window FIFO taken as full at two pairs
     - ``window unit 1 (antenna 0, group 1): a pair pushed while its FIFO
       holds 2``
   * - a window unit that takes its next pair while its window waits
     - ``window unit 0: window of pair 0 changed before the solver took it``
   * - the monitor built against the partition's synthesized netlist
     - the build stops at ``Can't find definition of 'u_window_g0'``
   * - the monitor given no push
     - ``window FIFO monitor saw no pair in a run with symbols``

Extra bench
-----------

Release 1.1 keeps the testbench above and its cases locked, so the tests
that the release adds stand in a second bench of the same top,
``tb/kootenay_ce_extra_tb.sv`` (``kootenay_ce_extra_tb``). The sign-off
configurations list it under ``[[extra_bench]]``, so its runs count for
coverage and mutants at both levels, but not at a release. It takes its cases
from ``tests/extra/``, which ``model/gen_cases.py --extra`` writes (the
model's README describes them), and apart from its two monitor builds it
reads the design only at the top's ports.

The bench sends each symbol as a job. A job's streams start 32 to 80 cycles
after its symbol start and send one RE every second cycle, and a job that is
posted while the one ahead is still sending starts in the cycle after that
job's last RE, which is the earliest start that the interface allows. A job
can instead start the next one in a fixed cycle after its own start, and
``test=late_extra`` has it send one extra RE on a stream before then. In a
row the four streams start 32, 48, 64 and 80 cycles after the start, so the
first and the last are 24 REs apart, and the antenna that ends one symbol
leads the next. Its first RE then comes 33 cycles after its last RE of the
symbol before, while the solver still takes the windows cut at the end of
that symbol. A row run fails unless every symbol reached the full lead of 24
REs.

Every run judges the ports as follows:

* ``hword_valid`` comes exactly 6 cycles after each request, and only then.
* A request made while ``hword_ready`` is high with an index below 3P returns
  the model's H word, all 528 bits, and any other request returns zero.
* ``hword_ready`` rises only after the last RE of a symbol that can complete,
  falls only in the cycle after a symbol start, and rises within 1,000 cycles
  of the last RE of a symbol that is read.
* Every ring frame is answered 2 ``ring_clk`` cycles later, and the status
  after each symbol start and each completed symbol has the flags and count
  that the test expects.
* ``hword_valid``, ``hword_ready`` and ``llr_out_valid`` are low from the
  first edge that samples ``rst_n`` low until it rises.

Built with ``+define+CE_WINDOW_MONITOR``, the bench also follows all eight
window units inside the design, as the locked bench does, and its monitor
fails with ``$error`` when a FIFO fill reaches the depth of 6 pairs, when the
solver takes a window other than the next pair in order, and when a symbol
closes short of 3P windows. At the end of the run every unit must have closed
and cut exactly the symbols that were sent. A stream that is one RE short
leaves only group 1 of its antenna without its last pair, so only that unit
cuts the symbol. The monitor prints the highest fill of every unit and
``FIGURE window_fifo_fill``.

An RE that the rate rule takes stays in the descrambler's first stage for two
cycles, the accept cycle and the one after it. The ``mid_re`` runs aim a core
reset, a symbol start or an RE above the legal rate at the second of these
cycles, with the streams of the cut symbol started together so that all four
antennas are in that cycle at once. The bench counts, per antenna and kind,
the events that landed there, and at the end of the run every count must
equal the number of events that the test aimed. At the top's pins a start or
an RE has landed when it comes in the cycle after the taken RE. A reset has
landed when the second edge after the RE is the first to sample ``rst_n``
low, because the synchronizer asserts the core reset at once and it then
reaches the partitions through one spine register, where the REs pass two.
Built with ``+define+CE_PARTITION_MONITOR``, the bench counts the same events
at the pins of the four partitions, which register their reset and REs once
more, so that an event in the cycle after a taken RE at those pins meets the
RE in its second cycle in the descrambler. Sign-off builds leave this monitor
out, like the window monitor, since it names the partition instances.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=row``
     - R5-2: the eight symbols of case ``row`` (273 PRBs, regularization 4.0,
       SNR from 10 to 30 dB) in one row at the skew limit. Only the last one
       can complete, and its 819 words must equal the model's, which take the
       noise of the symbol before. The status must then count one more
       completed symbol.
   * - ``test=row_read``
     - R5-2: every symbol of ``row`` read. Symbol 0 is sent alone, and then,
       for each later symbol k, symbol k-1 and right after it symbol k, which
       completes and is read. That is 15 symbols and 6,552 words, and the
       status counts 8 completed symbols.
   * - ``test=abandon`` (two seeds)
     - case ``abandon``, six symbols of 20 PRBs with random skew. Symbol 1
       gets an RE above the legal rate on antenna 1, and symbol 3 on antennas
       0 and 3, each at a random place in the second half of the stream.
       Symbols 2 and 4, at regularizations of 8.0 and 16.0, must give the
       model's words, and the status after their start must flag those
       antennas (bit 4+a) with the count unchanged. Every completed symbol is
       read and counted.
   * - ``test=mid_re_reset``
     - case ``mid_re_reset``, six symbols of 20 PRBs. A core reset of 32
       cycles, asserted at a random point of its cycle, cuts symbol 1 in the
       second cycle of a random RE and symbol 4 in that of its last RE. After
       each reset the status must read 0x0001 with a count of 0 once the
       settings are back, symbols 2 and 5 (regularizations 8.0 and 16.0) must
       give the model's words from a noise of 0, and symbol 3 must take the
       noise of symbol 2.
   * - ``test=mid_re_start``
     - case ``mid_re_start``, four symbols of 20 PRBs at one setting from
       symbol 1 on. Symbol 2 starts in the second cycle of the last RE of
       symbol 1, and symbol 3 in the second cycle of a random RE of the middle
       half of symbol 2, which is then abandoned as missing REs on every
       antenna. The status after the start of symbol 3 must have the flags
       f5 (bits 7 to 4, missing REs and settings held) with the count
       unchanged, since neither symbol 1 nor symbol 2 completes, and
       symbol 3 must give the model's words, which take the noise of symbol
       1.
   * - ``test=mid_re_abandon``
     - case ``abandon``, with symbols 1 and 3 each followed at once by the
       next one. The streams start together, those of the abandoned antennas
       one cycle later, so that every stream sends its last RE in the same
       cycle and the next start comes in the second cycle of that RE. Symbol
       1 gets its RE above the legal rate at a random RE from 1 to 236, and
       symbol 3 at RE 236, four REs before the end (``+fast_from_end=3``).
       The status after the start of symbols 2 and 4 must flag the abandoned
       antennas alone, and both must give the model's words.

The interface does not say when a symbol that was started right after the
one before can be read, because ``hword_ready`` falls in the cycle after the
start. The words of the inner symbols of a row are therefore checked in
``test=row_read``, after the same start, and in the row itself only through
the noise that each symbol hands to the next and through the window monitor.

The interface leaves open what an abandoned symbol leaves in the tracker, so
we take the outcome from the Kootenay-CE specification. Under Noise, a
symbol that is abandoned leaves the noise as it was, and under Power tracker
and regularization, every symbol takes its start powers from the window of
its own pair 0. Nothing of the abandoned symbol therefore reaches the next
one on that antenna, which is solved with the noise of the last symbol that
it completed. The other antennas complete the abandoned symbol and take its
noise. The generator fails unless the words of symbols 2 and 4 would change
in at least 40 of their 60 pairs if an abandoned antenna took the abandoned
symbol's noise, or if it started from powers 4 or 16 times too high. Symbol 1
is 12 dB stronger and far less noisy than its neighbours for that reason.

Results of the extra bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

All four runs pass on the RTL under the sign-off command, in the coverage and
mutant checks of both levels, and in the project's four-state simulator with
the window monitor built in. The times are those of one run under the
sign-off command and in the four-state simulator with the monitor.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Sign-off
     - Four-state, monitor
   * - ``test=row``
     - 54,734
     - 1.3 s
     - 3.5 s
   * - ``test=row_read``
     - 107,721
     - 2.4 s
     - 6.4 s
   * - ``test=abandon``
     - 7,252 and 7,230
     - 0.3 and 0.2 s
     - 0.7 and 0.6 s

The highest window FIFO fills, of 6 pairs, were these.

.. list-table::
   :header-rows: 1

   * - Antenna
     - ``test=row``, group 0 and 1
     - ``test=row_read``, group 0 and 1
     - ``test=abandon``, group 0 and 1
   * - 0
     - 2 and 3
     - 2 and 2
     - 1 and 2
   * - 1
     - 2 and 3
     - 2 and 2
     - 1 and 2
   * - 2
     - 2 and 3
     - 2 and 2
     - 1 and 2
   * - 3
     - 2 and 2
     - 2 and 2
     - 1 and 2

In the row the fill of 3 came in group 1 of antennas 0, 1 and 2, each at the
start of the symbol that the antenna leads after ending the one before
(symbols 1, 2 and 3). Antenna 3 leads symbol 4 and reached 2 there. In
``test=row_read`` the same starts reached 2. Every unit closed all 8 symbols
of the row with 6,552 windows, and all 15 of ``test=row_read``. Every symbol
took between 78 and 83 cycles from its last RE to ``hword_ready``.

The extra bench adds nothing to the coverage or to the mutants caught at
either level. With it the partition's draw still catches 30 of 30 and 20 of
20, and the top's 28 of 30 and 18 of 20, with the same four survivors as
below. The runs still cover 96.5% of the partition's lines and 93.0% of its
branches, and 97.2% and 94.1% at the top.

Runs in mid-RE
~~~~~~~~~~~~~~

The three ``mid_re`` runs pass on the RTL in the sign-off command's coverage
and mutant checks of both levels, in Verilator built as sign-off builds the
bench, and in the four-state simulator with both monitors built in. Every aimed event
landed in the second cycle of its RE at the top's pins and at the
partitions' pins. The times are those of one run.

.. list-table::
   :header-rows: 1

   * - Run
     - Events on each antenna
     - Cycles, Verilator and four-state
     - Verilator
     - Four-state, both monitors
   * - ``test=mid_re_reset``
     - 2 resets
     - 6,986 and 6,933
     - 0.2 s
     - 1.1 s
   * - ``test=mid_re_start``
     - 2 starts
     - 3,623 and 3,448
     - 0.1 s
     - 1.0 s
   * - ``test=mid_re_abandon``
     - 2 starts on antennas 1 and 2, 1 start on antennas 0 and 3, and one RE
       above the legal rate on antennas 0, 1 and 3
     - 6,154 and 6,106
     - 0.2 s
     - 1.1 s

No window FIFO held more than 2 pairs, and every unit closed and cut the
symbols that were sent. A symbol cut by a reset is neither closed nor cut,
and one cut by a start is cut in both groups. With the three runs the
partition's draw still catches 30 of 30 and 20 of 20 mutants, and the top's
28 of 30 and 18 of 20 with the same four survivors. The runs cover 96.6% of
the partition's lines and 92.9% of its branches, and 97.2% and 94.1% at the
top.

Each new check was seen to fail once on a broken copy of the RTL, of the
bench or of the case generator, which was put back afterwards.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - the tracker's noise kept through a core reset (from a start of zeros,
       so that the first reset still finds a known noise)
     - ``test=mid_re_reset``
     - ``H word of index 0 (request in cycle 3159) differs``, in symbol 2
   * - a descrambler that raises ``abandon`` only while no RE is in its
       second cycle
     - ``test=mid_re_start`` and ``test=mid_re_abandon``
     - ``H word of index 0 ... differs`` in both, while ``test=abandon``
       still passes
   * - the reset asserted one cycle early
     - ``test=mid_re_reset``
     - ``antenna 0: 0 core resets in the second cycle of an RE at the top's
       pins, expected 2``, and the same at the partition's pins
   * - the streams of the abandoned antennas not held back by a cycle
     - ``test=mid_re_abandon``
     - ``antenna 0: 1 symbol starts in the second cycle of an RE at the
       top's pins, expected 2``
   * - the spine's reset to the partitions without its register
     - ``test=mid_re_reset``
     - ``antenna 0: 0 core resets in the second cycle of an RE at the
       partition's pins, expected 2``, while the top's pins count 2
   * - symbol 2 of ``mid_re_reset`` generated at a regularization of 0x0001
     - the case generator
     - ``FAIL symbol 2: the noise of symbol 0 kept through the reset changes
       only 0 words on some antenna``
   * - the generator's trackers not cleared after a cut symbol
     - the case generator
     - ``FAIL symbol 2: noise kept through the reset``
   * - symbol 2 of ``mid_re_start`` generated at 30 dB, as symbol 1
     - the case generator
     - ``FAIL symbol 3: the noise of the abandoned symbol 2 changes only 0
       words on some antenna``

Release 1.2 fails the interface in one case that these runs reach. An RE
above the legal rate that comes five cycles or less before the next
``fft_sym_start`` at the top's pins abandons the antenna's symbol as it
should, but status bit 4+a stays clear. With ``+test=mid_re_abandon +seed=7
+fast_from_end=0`` (and likewise 1 and 2) both simulators report ``after the
start of symbol 4: status 0201, expected flags 91 and count 2``, while the
words of symbol 4 equal the model's. The spine's status logic closed the old
symbol's flags when the start arrived and then ignored the flags for 8
cycles. The readout's closing pipeline mends it (see the Kootenay-CE
specification, Status of a symbol start), and the runs below cover it.

Status runs
~~~~~~~~~~~

The status runs came with release 1.3, whose record is "Functional ECO of
release 1.3", and stand in the extra bench beside its other runs. The
expected status words come from the status model, ``model/ce_status.py``,
which applies the interface's RE cases and status rules to the cycles of the
starts and of each stream's REs. ``model/gen_cases.py --extra`` writes them
into ``tests/extra/`` beside the cases. Both levels' sign-off configurations
run every run of release 1.2 and these:

.. list-table::
   :header-rows: 1

   * - Run
     - What it sends and checks
   * - ``test=arrival``
     - eight symbols in turn, each with the last RE of one antenna's stream
       in the cycle after the RE before it, so above the legal rate, and the
       next start placed so that this RE arrives in cycle t, for t = -6 to
       +1. The status after each start and after the symbol that follows must
       equal the model's, and so must the H words wherever the interface
       defines them (not those of the symbol after t = +1, which takes the
       stray RE).
   * - ``test=second_start``
     - a start that abandons a symbol with a late RE above the legal rate,
       followed by a second start 1, 2, 3, 4 and 20 cycles later, which
       abandons the symbol that the first one started. The ring reads the
       status in every ring cycle from the first start until 48 ring cycles
       after the second. Every word read must be the status before the first
       start, the first start's or the second start's, in that order, ending
       on the second's, and at 20 cycles the first start's must be read. A
       clean symbol then follows.
   * - ``test=mid_re_abandon`` with ``+fast_from_end`` 0, 1 and 2
     - the run of release 1.2 with the late RE above the legal rate 0, 1 and
       2 REs before the end of its stream.
   * - ``test=late_extra``
     - six pairs of symbols that both complete. Once the first of a pair has
       been read, one antenna (0 to 3 in turn) sends one extra RE that
       arrives in cycle t of the next start, for t = -6 to -1, so the
       closing rule applies to a completed symbol. The status before the
       extra RE, after the start and after the second symbol must equal the
       model's, and so must every H word.
   * - ``test=completion_tie``
     - for P = 1, 2 and 3, a reference symbol of one start phase gives R,
       the first cycle in which ``hword_ready`` reads high. The same symbol
       is then sent again with the next start in cycle R-4 to R+1, so at R-1
       the start is sampled on the edge that would raise ``hword_ready``.
       ``hword_ready`` must rise only for a start at R or R+1, in cycle R,
       the status count must rise by exactly the rises of ``hword_ready``,
       and no flag may be set.

On the RTL and the netlists of release 1.2 the first five runs fail. With
the closing pipeline they pass on the RTL and the netlists of release 1.3
(record "Functional ECO of release 1.3"), and all six pass on the merged RTL
of release 1.4 (record "Merge of the status fix for release 1.4"). On 1.2
``test=arrival`` fails at t = -5 to -1 (``t = -5, after
the start of symbol 4: status 0201, the model gives 0221``) and passes at -6,
0 and +1, and ``test=second_start`` fails at 20 cycles (``the first start's
status 0521 was never read``). With the second start 1 cycle after the first,
the ring reads only the second status on both releases, because the status
transfer loads the later word, as the interface allows. At 2 to 4 cycles the
1.2 run passes, because its wrong first status is the same word as the status
before the first start.

``make status-latency`` runs ``test=arrival`` on the routed netlists of both
releases with a wrapper that watches the partitions' pins. On both, each
fast RE from t = -6 to -1 raises ``est_status`` bit 1 five cycles after it
arrives, and the partition holds the bit low from cycle 5 after the start.
The wrapper fails unless the bench fails on 1.2 and passes on the ECO, and it
failed once when told to expect a failure on the ECO.

``test=late_extra`` passes on the merged RTL at every t, so the closing
rule holds for a completed symbol as it does for an abandoned one. It takes
15,561 cycles and passes under the sign-off command and in the four-state
simulator with both monitors built in. The model
sets bit 4+a after the start at each t and leaves it clear before the extra
RE and after the next symbol. With the readout of release 1.2 in its place
the run fails at the first t that 1.2 misses (``t = -5 on antenna 1, after
the start of symbol 4: status 0401, the model gives 0421``). Its pass at
t = -6 is as the model gives it for 1.2's readout too, because that flag
reaches the readout while ``hword_ready`` is still high.

``test=completion_tie`` takes 18,774 cycles. On the readout of release 1.5
it fails at R-1 for every P (``P = 1, next start in cycle R-1, after the
start: status 0501, expected flags 01 and count 4``), because the
completion was counted although the start kept ``hword_ready`` low, and it
passes on the readout of release 1.6 at seeds 20 to 25. It needed two
monitor fixes of the bench, which had cleared its permission for a rise one
cycle early and so failed a correct rise in the start's own cycle.

Each new check was seen to fail on bad input: ``test=arrival`` with its
status file one word short, ``test=second_start`` with the first status of
the 20-cycle step altered, and ``gen_cases.py --extra --check`` on the altered
files. The status model refuses the cases that it does not time (an RE taken
3 to 31 cycles after a start, streams more than 24 REs apart, starts out of
order).

With the closing pipeline the top's draw catches 28 of 30 and 17 of 20
mutants, with the five survivors of release 1.2 below, and the runs cover
97.3% of the top's lines and 94.0% of its branches, against 97.2% and 93.9%
in 1.2. The partition keeps its figures of 1.2, now with the status runs in
its configuration too.

Resets close to an edge
~~~~~~~~~~~~~~~~~~~~~~~

The interface takes a core reset at edge k when ``rst_n`` falls at least a
quarter ``clk`` period (226 ps) before that edge at the pins, so
``hword_valid``, ``hword_ready`` and ``llr_out_valid`` are low from edge k
on. A later fall is taken at k or at k+1, by each output on its own, and
their values in cycle k are not defined. ``ring_rst_n`` has the same rule
with a quarter ``ring_clk`` period (1 ns) and ``ring_out_valid``. Two runs
check the defined cases in the middle of traffic:

.. list-table::
   :header-rows: 1

   * - Run
     - What it sends and checks
   * - ``test=core_reset +seed=16``
     - case ``mid_re_reset`` without its two cut symbols. Symbol 0 is read,
       and with its estimates held the bench sends twelve requests and
       twelve LLR beats back to back, so that an H word, a beat and
       ``hword_ready`` are all due high at edge k. ``rst_n`` falls a quarter
       period before k, and all three outputs must be low from k until the
       reset rises 32 cycles later. Symbols 2 and 3 are then read from a
       fresh tracker, and the second case lets ``rst_n`` fall an eighth of a
       period before k, with the outputs judged from k+1 on. Symbol 5 is
       read last. The status count starts again from 0 after each reset.
   * - ``test=ring_reset +seed=17``
     - case ``mid_re_start`` without its abandoned symbol. Symbol 0 is read,
       and while the ring reads the status in every ring cycle, so that an
       answer is due at ring edge k, ``ring_rst_n`` falls 1 ns before k.
       ``ring_out_valid`` must be low from k until the reset rises 8 ring
       cycles later. Symbol 1 is read with the settings written again, the
       second case falls 0.5 ns before k and is judged from k+1 on, and
       symbol 3, which takes the noise of symbol 1, is read last.

Each case first runs once without the reset, and all its outputs must then
be high in the cycle after edge k, so that the case is seen to test every
output. The bench places the fall from the clock's falling edge with its own
period variable and prints the lead that it measured and the edge::

   core reset case early: rst_n falls 226 ps before edge 1511, all three outputs high after that edge without the reset: yes
   core reset case early: low from edge 1511 on, checked in cycles 1512 to 1542: hword_valid pass, hword_ready pass, llr_out_valid pass

The core monitor leaves out its own reset check for the one cycle after the
edge that a late fall precedes, and the ring monitor drops the frames in
flight when a ring reset comes. Neither happens in the other runs. The LLR
beats are judged only in ``test=core_reset``, where each must come out two
cycles later with its data. ``+reset_lead_ps=N`` and ``+late_lead_ps=N``
move the fall of the first and the second case to N ps before the edge, or
after it for a negative N.

Both runs pass on the RTL. Each check failed on a bad input: with
``+reset_lead_ps=-100`` the first case of each run falls after edge k and
fails on every output it judges, with ``+late_lead_ps=-1000`` (core) and
``-5000`` (ring) the second case falls after edge k+1 and fails, and with the
RTL's reset of ``word_valid`` taken out of the readout ``test=core_reset``
fails on ``hword_valid`` in the first case (``cycle 1512: hword_valid 1 after
the core reset``). The second case passes that copy, because the register's
input stage is cleared at k, so ``hword_valid`` is low again from k+1.

With the layout's delays at SS the first case, moved nearer the edge with
``+reset_lead_ps``, shows how much the reset's assertion leaves. The top of
release 1.4 takes a fall 226 ps before the edge at that edge but not one
150 ps before it (``hword_valid`` is still high in cycle k). The fixed top
of release 1.5 takes falls 150, 100 and 60 ps before the edge at that edge,
and not one 20 ps before it.

Extra bench on the final netlists with delays
---------------------------------------------

Sign-off runs the extra bench on the RTL, and ``make netlist-bench`` runs the
ECO's configuration on the final netlists without delays. ``make
netlist-bench-delays`` runs the extra bench of each level's sign-off
configuration on the final netlists with the delays and timing checks of the
layout, at SS and at FF. At the partition level the bench drives the top's
RTL with the partition's final netlist in all four copies, as the partition's
configuration runs it on the RTL. At the top level both levels are final
netlists.

.. list-table::
   :header-rows: 1

   * - Level
     - Under the bench
     - SDF
   * - ``ce_antenna``
     - the top's RTL, with the partition's final netlist in ``u_ant0`` to
       ``u_ant3``
     - the partition's, annotated once in each copy
   * - ``kootenay_ce``
     - the top's final netlist with the partition's
     - the top's, flat, annotated at the top's netlist

The router's timer writes each SDF from the final netlist and the extracted
parasitics, one level and corner a session. The top's is timed flat, with
the partition's parasitics read into each copy, so it holds the clock tree
from the top's pin down to every register inside the partitions. The clock
is therefore propagated through the annotated delays at both levels, and no
latency is set by hand. Derating is taken off before the SDF is written,
because it is a margin of the timer and not a delay. The SS runs take the
late values of the SS SDF, and the FF runs the early values of the FF SDF,
so the slow corner stresses setup and the fast one hold. Cell arcs that start
at an output pin, such as the full adder's ``CON`` to ``SN``, are left out,
because a specify path cannot start there. The adder's paths from its inputs
to ``SN`` are in the SDF.

The cell models are the kit's Verilog models, which carry a specify block
with every path and timing check set to zero. They are copied into the build
folder at run time and renamed for the L and SL flavours, as for the scan
simulation, but without the small flop delay that the runs without delays
need. The SRAM's behavioural model has no specify block, so the simulator
times it at its pins from the SRAM's Liberty.

Input timing
~~~~~~~~~~~~

The bench changes its outputs at the edge of the clock pin, and at the
partition level so does the top's RTL. The port budgets of both levels count
from the mean clock arrival at the registers, which lies 145 to 490 ps after
the pin's edge. An input that changed at the pin's edge would reach the
first registers before their own clock edge, and they would take it a cycle
early, although the layout meets its budgets. Each level's netlist therefore
runs inside a wrapper that delays every input by the mean arrival of its
clock, ``ring_clk``'s for the ``ring_*`` inputs and ``clk``'s for the rest.
The clocks are not delayed, and neither are the top's ``rst_n`` and
``ring_rst_n``, whose constraints time them from the port with no hold and
no budget against the clock. In a first try they were delayed too, and the
top then failed in cycle 1 at FF as well as at SS (see below). Nor are
``scan_en`` and ``scan_mode``, which the function constraints hold at 0. The
bench sets them at time zero, and delayed by the mean arrival they were still
unknown when the first edges reached the scan multiplexers of the top's
output registers, which is what failed the top at SS in cycle 1. The
partition's ``rst_n`` comes from the spine's registers and is delayed
like any other input. The timer measures the means in the session that
writes the SDF, with the same delays and without the SRAMs and clock gates.
Outputs are not delayed. The bench samples them at the pin's next edge,
which is earlier than the registers' by the mean arrival, so the late side
of each output budget is only made harder.

.. list-table:: Mean clock arrival at the registers, release 1.4 (ps)
   :header-rows: 1

   * - Level
     - Clock
     - Registers
     - SS, late
     - FF, early
   * - ``ce_antenna``
     - ``clk``
     - 9,480
     - 261.7
     - 145.1
   * - ``kootenay_ce``
     - ``clk``
     - 40,228
     - 488.6
     - 284.8
   * - ``kootenay_ce``
     - ``ring_clk``
     - 155
     - 207.8
     - 118.7

Judging a run
~~~~~~~~~~~~~

A run passes when the bench prints ``BENCH PASS``, the simulator exits with
0, every SDF was annotated with every cell and every path found, and the
simulator's report lists no timing check violation that counts. Violations
are reported and not turned into X, and three kinds are not counted.

- Those in the first two cycles come from the bench's values at time zero,
  which reach the flops together with the first clock edge, before any
  reset has been sampled (``scan_en``, for example, reaches the SE pins
  through its buffer tree just as that edge arrives).
- Those at the first stage of a two-flop synchronizer (``*_sync.stage1``)
  are the metastability that the stage is there for.
- Those in the two cycles of its own clock after a fall of ``rst_n`` or
  ``ring_rst_n`` at the top, at a register or clock gate of that pin's
  domain that the fall reaches through the synchronizer's clear. A reset
  asserts at any point of a cycle, so these can take it inside their window,
  and whatever they take then, the reset overwrites. The session that
  writes each SDF lists these cells beside it (``.reached``), from the
  timer's fan-out of the pin through the clear arcs.
- Those in the two cycles after a release of ``rst_n`` or ``ring_rst_n``,
  at the two flops of that pin's own synchronizer (``u_core_reset_sync`` or
  ``u_ring_reset_sync``), whose clear pins see the pin itself. Every other
  register takes a release from stage 2 on an edge of its clock, as on any
  other path, so a violation there counts.

The wrapper prints each edge of a reset pin with its new value, so the
windows are taken from the run itself. The line of each run gives these
numbers, and each violation excused by a reset edge is printed below it with
its register, check and edge, and kept in ``excused.txt`` in the run's
folder. A run that does not start, leaves no report or runs past its
time-out (four hours) fails.

``make bench-delays-negative`` gives the check a bad input: the top's SS
SDF with stage 2 of the core reset's synchronizer 400 ps slower from its
clock, so that the release reaches registers of the domain inside their
window. The core reset run must then fail on those violations, and the
target passes only if it does.

``make netlist-bench-delays DELAY_CORNERS=none`` runs the same runs at both
levels without delays, as ``make netlist-bench`` runs the top.

Results on release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The runs below are on the partition of release 1.4 and on the first layout
of its top, which still has the readout RTL of release 1.2. The status runs
of release 1.3 are not yet in the sign-off configurations, so they are not
among them. Times are those of one run on one
thread, with up to four runs at once on a shared machine. With delays the
simulator takes about 16 to 50 cycles a second, slowest in the rows at the
fastest legal rate, against 1,000 to 3,500 without them.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - ``ce_antenna`` SS
     - ``ce_antenna`` FF
     - ``kootenay_ce`` SS
     - ``kootenay_ce`` FF
   * - ``test=row``
     - 54,734
     - pass, 31 min
     - pass, 31 min
     - fail in cycle 1, 36 min
     - pass, 34 min
   * - ``test=row_read``
     - 107,721
     - not finished
     - not run
     - not finished
     - not run
   * - ``test=abandon +seed=3``
     - 7,252
     - pass, 171 s
     - pass, 171 s
     - fail in cycle 1, 179 s
     - pass, 212 s
   * - ``test=abandon +seed=4``
     - 7,230
     - pass, 166 s
     - pass, 158 s
     - fail in cycle 1, 190 s
     - pass, 203 s
   * - ``test=mid_re_reset``
     - 6,986
     - pass, 161 s
     - pass, 159 s
     - fail in cycle 1, 185 s
     - pass, 197 s
   * - ``test=mid_re_start``
     - 3,623
     - pass, 75 s
     - pass, 93 s
     - fail in cycle 1, 95 s
     - pass, 113 s
   * - ``test=mid_re_abandon``
     - 6,154
     - pass, 151 s
     - pass, 160 s
     - fail in cycle 1, 173 s
     - pass, 187 s

Without delays all seven runs pass at both levels (14 runs in 47 s, four at
once).
Every cell and every cell delay of the SDFs found its place in the netlists,
and so did every interconnect delay but 760 of 589,474 at the top and 158 of
141,541 at the partition, which the simulator left out without naming them.
They are the delays from each level's output buffers to its output ports
(see "Unapplied interconnect delays" below).
At SS 4,412 violations at the partition and 2,939 at
the top fall into the first two cycles, and at FF 0 and 2,642. The
synchronizers' first stages had up to 7 in a run at SS and none at FF, and
no run had a violation after a reset edge or any other that counts.

Each top-level run at SS fails on one error, in cycle 1 and nowhere else::

   ERROR: tb/kootenay_ce_extra_tb.sv:141: cycle 1: hword_valid x, hword_ready x and llr_out_valid x in a core reset

The bench lets ``rst_n`` fall 226 ps after time zero, a quarter period
before the first rising edge at the clock pin, and the interface promises
``hword_valid`` and ``llr_out_valid`` low from the first ``clk`` edge of the
reset. In the netlist the reset reaches the synchronizer's clear through
four buffers (190 ps) and then fans out from the synchronizer's output to
the spine's registers, whose reset is synchronous. That assertion path is
not timed, since the constraints bound ``rst_n`` only to the synchronizer.
At SS it reaches the readout's ``hword_valid`` register only after the
register's first edge, so the register clears at the second edge (the net
behind the output buffer falls at 1,941 ps), and the bench samples x in
cycle 1. At FF it makes the
first edge and every run passes. No later reset in these runs, which the
bench asserts 15% to 85% into a cycle, drew an error. Either
the interface should allow one more cycle after a reset that falls this
close to an edge, or the assertion path from the synchronizer to the
spine's registers should be timed.

A later look found another cause for the failure in cycle 1. The wrapper
delayed ``scan_en`` by the mean arrival (489 ps at SS), so the scan enable
pins of the output registers were still unknown at the first edges, and the
registers took x whatever the reset did. With ``scan_en`` passed straight
through the top passes cycle 1 at SS, and with ``scan_mode`` alone passed
through it still fails. The reset's assertion path is close to the limit all
the same: in ``test=core_reset`` at SS the top takes a fall 226 ps before the
edge at that edge, but not one 150 ps before it (see "Resets close to an
edge" and the record of the reset runs).

The check was seen to fail on a bad input. In a copy of the partition's SS
SDF the clock-to-output delay of one descrambler flop
(``u_descramble.expecting``) was raised from 61 ps to 1,000 ps, longer than
the period, and ``test=mid_re_start`` at the partition level failed::

   fail   ce_antenna ss        +test=mid_re_start +seed=6               - cycles    85.3 s, 4412 at start-up  ERROR: tb/kootenay_ce_extra_tb.sv:141: cycle 3289: H word of index 0 (request in cycle 3283) differs
   FAIL netlist bench ss: 1 of 1 runs failed, 1 runs of the extra bench on ce_antenna in build, 88 s

The runs of 100,000 cycles take close to two hours each with delays, so
``test=row_read`` was stopped at both levels before it finished, a quarter
of the way through at the partition, and it did not run at FF. The runs
without delays stand in for it.

The check with delays
~~~~~~~~~~~~~~~~~~~~~

``make bench-delays`` is the extra bench with delays as a check of its own.
It runs the short runs of the sign-off configurations (``test=abandon`` with
seeds 3 and 4, ``mid_re_reset``, ``mid_re_start`` and ``mid_re_abandon``
with seeds 5 to 7), the status runs (``arrival``, ``second_start``, the three
``mid_re_abandon +fast_from_end`` runs and ``late_extra``), ``completion_tie``
and the two reset runs, at SS and FF and at both levels, 56 runs in all. The
runs of both corners share one pool of ``DELAY_JOBS`` jobs, the longest
first. The rows are left out for their run time. The check reads the runs
of each level's configuration and adds the reset runs, which the partition's
configuration does not hold. A run that a configuration already holds is not
run twice. ``make signoff`` runs the check on the top of its build and
``make bench-delays-negative`` on a bad input (see `Judging a run`_).

The top's final netlist and SPEF are taken from ``DELAY_TOP_DIR``, which is
``build/kootenay_ce`` unless set, so that a metal-only change can be checked
from its own folder. Its SDFs are written into ``build/checks/bench_delays``
and are written again when that folder or its files change. The check fails
when any run fails, cannot start, leaves no report or runs past
``BENCH_DELAY_TIMEOUT`` (an hour).

On release 1.4 all 52 runs pass, in 33 minutes with six jobs (1,974 s, of
11,473 s of run time). The longest runs are ``late_extra`` and ``arrival``,
7 to 9 minutes each, and the shortest ``mid_re_start`` and ``ring_reset``,
under 2 minutes. The top takes a core reset that falls 226 ps before an edge
at that edge at SS, but not one that falls 150 ps before it, and a ring
reset 500 ps before a ring edge but not 200 ps before it.

On release 1.6, judged as described under `Judging a run`_, all 56 runs
pass (2,675 s with six jobs). Eight lines are excused, all in
``core_reset`` at the top at SS and all within 0.6 ns of a fall of
``rst_n``, at clock gates of ``u_re_fanout`` and at its ``leg_rst_n``
registers. None comes after a release. Release 1.5's layouts, judged the
same way, pass all 52 of their runs with 27 excused lines, all at a fall
(run 29).

Unapplied interconnect delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator applies every interconnect delay of an SDF but those whose load
is a port of the scope that it annotates. Such an entry runs from the output
buffer of the level to the level's output port, and no wire inside the scope
carries it. ``scripts/unapplied_delays.py`` sorts every ``INTERCONNECT``
entry by its ends and lists the unapplied ones by net, with the driving cell,
the delay and the port's role, in ``unapplied_LEVEL_CORNER.txt`` beside the
runs. Every run must leave exactly that many unapplied in each scope that it
annotates, and the same total, or it fails.

.. list-table::
   :header-rows: 1

   * - Level
     - Entries
     - From a port
     - To a port (unapplied)
     - Largest unapplied, SS
   * - ``ce_antenna``
     - 141,541
     - 91
     - 158
     - 4.01 ps
   * - ``kootenay_ce``
     - 589,474
     - 411
     - 760
     - 6.55 ps

Every unapplied entry is driven by an output buffer (``outputNNNN/Y``). None
lies on a clock or a reset net, since both are inputs. At the top, 724 are on
the interface outputs that the bench judges (``hword_valid``, ``hword_ready``,
``llr_out_valid``, ``ring_out_valid`` and their data) and 36 on
``scan_out``. At the partition, 150 are on the outputs that the top's RTL
takes (``hpart_data``, ``hpart_noise``, ``est_done``, ``est_status`` and
``seq_credit``) and 8 on ``scan_out``. The largest, 6.55 ps on
``llr_out_data``, is under 1% of the period, and the bench samples the
outputs at the next edge, so leaving them out moves no sample.

Checks of the spare cells and of a metal-only change
----------------------------------------------------

The spare check (``make spare-checks``, ``scripts/check_spares.py``) reads a
level's final DEF and counts the spares by kind and area. For each of the 12
kinds it finds the largest distance from any site of any row to the nearest
free spare of that kind, and it fails above the plan's 15 um, on a missing
kind, on a spare that is not LVT and on a spare over a macro or its halo. A
spare counts as free while its inputs are on its group's tie nets and its
output is open. After a change the check runs with the plan's 30 um, with
the used spares taken out. Each failure was seen once on a copy of a DEF:
one spare given an RVT master, one moved onto an SRAM, a kind that no group
holds, a tie net given a functional load. ``make spare-check-negative``
takes one column of groups out of each level's DEF and passes only where the
check then fails on reach (21.4 um in the partition and 23.3 um at the top
on release 1.4).

The scan checks count the spare flops apart. ``make scan-shift-LEVEL`` and
the floorplan check fail when a spare flop is on a chain and when a
functional scan flop is on none. Both were seen to fail on a netlist and a
DEF with one spare's SI put into chain 4, with its QN alone put into a
chain, and with one functional flop taken off its chain.

The metal-only flow compares each rehearsal's final DEF with its base and
fails if a cell was added, moved, resized or removed, or a net that the
patch did not change has other wires. ``make meco-compare-negative`` moves
one spare of the partition's rehearsal by a site and passes only where the
compare then fails. Sign-off's ``frozen`` check and the goals on the cell
figures judge the same from the outside.

Not covered
-----------

``hword_data`` in cycles without ``hword_valid`` is not specified and not
checked. The partition's saturation flags (``est_status`` bits 2 and 3) do
not reach the status register, so they are checked at the bench's own
partition only. Each window unit asserts in every run that no pair finds its FIFO full
(``fifo_room``) and that a window on offer stays until the solver takes it
(``window_kept``), the tracker asserts that every term reads the product of
the current setting and noise (``product_fresh``), and the descrambler that
no RE is accepted in the cycle after another (``accept_spaced``), which its
shared squarer relies on. The bench's window monitor, which also reports the
highest FIFO fill, reaches inside the design and so runs only in builds with
``+define+CE_WINDOW_MONITOR``, which sign-off does not make. Scan shift is
left to the scan simulation.

The locked bench never resets the partition, starts a symbol or abandons one
while an RE is in the second of its two cycles in the descrambler. The extra
bench now drives all three against the model in its ``mid_re`` runs (see
`Runs in mid-RE`_). These still stay out of the runs:

- A reset in another cycle of an RE than the second, such as its accept
  cycle or one in which only stages 2 and 3 hold it, and streams that are in
  different cycles of their REs at the moment of a cut. The runs start the
  streams of a cut symbol together.
- A reset that reaches the partitions other than from the top's ``rst_n``,
  such as the pin itself through the synchronizer's bypass in scan mode, and
  a ring reset during the cut.
- A first RE sooner than 32 cycles after a start that itself comes right
  after the last RE of the symbol before. That is outside the interface's
  timing, although the RE cases give its outcome. In a trial with the first
  RE two cycles after the last one, the words equalled the model's and no
  assertion fired, but the window FIFO of group 1 reached its depth of 6
  pairs on every antenna, which the window monitor fails.
- An extra RE after a completed symbol in the cycle of the next start or
  later, and more than one such RE before a start. ``test=late_extra``
  sends one in each of the six cycles before it.

In the locked bench the symbol after a rate error is tested only with a
regularization of 0, so its independence from the tracker state of the
abandoned symbol (the port powers) is seen there only through the noise. The
extra bench now covers it in ``test=abandon`` of ``kootenay_ce_extra_tb``,
under regularizations of 8.0 and 16.0. The words of the inner symbols of a
row cannot be read at the ports, as described under `Extra bench`_.

Surviving mutants
-----------------

The partition's draw leaves no survivor. The five survivors of the top's
draw on the gated RTL of release 1.2 (two in the 30 of the whole design,
three in the 20 of control logic) change nothing that a legal input can show
at the top's pins. Four are those of release 1.1:

- ``scan_mode`` stuck at 0 at the inverter of the core reset synchronizer.
  The bypass then ORs the pin with the second stage in scan mode, but the
  second stage is cleared at once while the pin is low, so the output is
  still the pin in scan mode and the second stage otherwise.
- ``state_valid`` of the sequence generator toggling instead of holding. The
  generator then sends a value at most every second cycle, while a stream at
  the fastest legal rate uses one every four cycles, so every RE still finds
  its value.
- ``written_symbol[0] != done_next`` stuck at 1 in the tracker of antenna 0
  (control). Completion then stops waiting for group 0's last estimate write.
  Group 1's pairs close one RE after group 0's and the solver takes the
  groups in turn, so group 0's last write always comes first. A probe over
  all twelve runs found no completed symbol that waited for group 0 alone.
- The write of entry 0 of antenna 3's sequence FIFO stuck off while the FIFO
  is read in the same cycle (control). That needs a FIFO that holds one value
  when the next one comes. The spine sends values faster than a stream uses
  them, so at the top this happens only at the first read after a start, on
  a stream that starts within a few cycles of the start, and the interface
  lets those REs go without their values. The bench's own partition meets it
  at every odd RE of its paced sequence, and fails on the fault in the table
  above. In release 1.2 the draw takes it at the write condition of the
  gated FIFO block, ``seq_store & (seq_remove ? seq_tail[slot+1] :
  seq_tail[slot])``, in antenna 3.

The fifth is new with the clock gates:

- The reset term of antenna 1's sequence FIFO gate stuck off (control,
  ``rst_n_q`` stuck at 1 in ``~rst_n`` of ``u_fifo_gate``). The FIFO's tail
  is then not cleared while the partition is in reset. The FIFO is read only
  by REs of an open symbol, every symbol opens with ``re_sym_start``, which
  clears the tail and opens the gate itself, and a value that arrives before
  that start is discarded with the FIFO. The credits come from the debt
  registers, whose own gate keeps its reset term. So after a reset nothing
  reads the stale tail before a start has cleared it. No legal input can show
  this fault, and none of the benches' runs does.

Full-rate derivative
--------------------

The full-rate derivative ``kootenay_ce_fr`` has two benches of its own, made
from release 1.5's and judging the same ports by the same rules. The main
bench, ``tb/kootenay_ce_fr_tb.sv`` (``kootenay_ce_fr_tb``), runs the model's
cases of ``tests/cases/`` and the error, reset and settings runs, and drives
a fifth ``ce_antenna_fr`` of its own, which it judges at the partition's
pins. Its twelve runs are those of both levels' design files. The extra
bench, ``tb/kootenay_ce_fr_extra_tb.sv`` (``kootenay_ce_fr_extra_tb``), takes
its cases from ``tests/extra_fr/``, which ``model/gen_cases.py --extra --rate
full`` writes, and both configurations list its 15 runs under
``[[extra_bench]]``. This section gives what differs from release 1.5.

Stimulus at one RE a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stream sends one RE in every cycle unless a run draws gaps for it. No
RE is ignored for its timing, so the benches send no RE above a legal rate.
The main bench changes these rules of release 1.5's.

* The case, full-rate, skew and RE-error runs fail unless every stream sent
  REs in consecutive cycles, and the partition's cases unless its own stream
  did.
* The driver works on its own copy of a symbol job, so that the next job can
  be posted while one runs. Its start then goes out in the cycle after the
  last RE, and a chain posted too late fails the run.
* ``hword_ready`` must rise within 3,400 cycles of the first RE of every
  symbol sent at one RE a cycle without gaps, and ``est_done`` of the bench's
  partition too.
* The case ``rate_error`` runs without gaps, and all three of its symbols
  must give the model's words and status 01. With one to four extra REs on
  one stream of its first symbol, that antenna's bit rises for that symbol
  alone, and at the bench's partition ``est_status`` bit 1 is expected for
  the extra REs and nowhere else.
* The watchdog is 120 us, about twice the longest run.

In the extra bench each stream sends one RE in every cycle from its delay
on, with a length of its own, so that an antenna whose symbol release 1.5
abandoned with an RE above the legal rate here sends fewer REs. Its
``after_re`` runs aim a core reset or a symbol start at the cycle after an
RE, and count the events at the top's pins and, with
``+define+CE_PARTITION_MONITOR``, at the partitions' pins, as the ``mid_re``
runs of release 1.5 do.

.. list-table:: Runs of the main bench
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - three 273-PRB symbols with the streams 24 REs apart at one RE a cycle
       and a burst of 819 requests after each. It prints ``FIGURE
       symbol_cycles`` and ``FIGURE readout_cycles`` and fails above 3,400
       and 826, or unless the streams were 24 REs apart
   * - ``test=cases`` (two seeds)
     - the model's cases as in release 1.5, with gaps, early settings and
       symbols started in the cycle after the last RE as the seed draws
       them. The bench's partition then runs ``small_prb`` with a paced
       sequence, ``saturation``, ``noise_kept``, ``seq_late`` and
       ``rate_error``, whose first symbol has one to four extra REs
   * - ``test=full_rate``
     - ``rate_gaps`` three times from a core reset, at one RE a cycle, with
       random gaps and skew, and at one RE every second cycle, which must
       all give the model's words. Then ``small_prb``, and ``back_to_back``
       and ``workload`` as chains of symbols, each started in the cycle
       after the last RE of the one before
   * - ``test=skew`` (two seeds)
     - DR-8 as in release 1.5, at one RE a cycle
   * - ``test=re_errors``
     - release 1.5's error cases at one RE a cycle, then ``rate_error`` on
       antennas 1 and 3, the second with one to four extra REs
   * - ``test=resets`` and the four sweeps
     - as in release 1.5

.. list-table:: Runs of the extra bench
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=row``, ``test=row_read``
     - the eight 273-PRB symbols of ``row`` at the skew limit, each started
       in the cycle after the last RE of the one before, and every symbol of
       the row read as in release 1.5
   * - ``test=abandon`` (two seeds)
     - abandoned streams 1 to 12 REs short with up to 12 REs of skew, and
       the status ``{antennas, 0x5}`` after the next start
   * - ``test=after_re_reset``, ``test=after_re_start``
     - a core reset and a start in the cycle after an RE on all four
       antennas, with the cases ``after_re_reset`` and ``after_re_start``
   * - ``test=after_re_abandon``, also with ``+short=24``
     - each abandoned symbol followed at once by the next, the shortfall
       random or 24 REs
   * - ``test=arrival``, ``test=second_start``, ``test=late_extra``
     - the status words of ``tests/extra_fr/``, with the last RE from six
       cycles before the next start to one after, second starts 1 to 20
       cycles later and extra REs from six cycles to one cycle before
   * - ``test=back_to_back``
     - six 273-PRB symbols at the skew limit. Two start in the cycle after
       the last RE of the one before and three 3,400 cycles after its first
       RE, by which ``hword_ready`` must have risen. The words requested in
       between are judged, and the ring's status reads, one a ring cycle,
       must pass through the model's statuses in order
   * - ``test=core_reset``, ``test=ring_reset``
     - the reset runs of release 1.5 on the renamed cases
   * - ``test=completion_tie``
     - the sweep of the next start across a completion, as in release 1.6,
       and once more for P = 3 at one RE a cycle. Before the readout's fix
       it failed at R-1 in all four sweeps
   * - ``test=six_pair``
     - both symbols of ``six_pair`` alone, each read in full. The noise
       that antenna 0 reads from the first depends on one unit in the
       centred squares of its six-pair window, and the second takes it
       under the largest regularization (see `Surviving mutants of the
       derivative`_)

Results of the derivative's benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 27 runs pass at ``c17460e`` under the sign-off command and in the
project's four-state simulator with the window and partition monitors and
the probe built in. Some runs of the main bench take other cycle counts in
the two simulators, by up to 906 cycles, and pass in both. The sign-off
times are those of the bench check for the main bench and of the mutant
check's runs without a mutant for the extra bench, on a machine shared with
other runs. The main
bench takes 15.0 s of simulation for its twelve runs and the extra bench
17.0 s for its 15. In the four-state simulator, which builds each run before
it starts, a run takes 0.6 to 4.0 s, and all 27 take 13 s four at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, sign-off and four-state
     - Sign-off
   * - ``test=workload``
     - 13,455
     - 1.1 s
   * - ``test=cases``
     - 23,778 and 25,598, four-state 24,684 and 25,070
     - 1.4 and 1.7 s
   * - ``test=full_rate``
     - 41,061
     - 2.6 s
   * - ``test=skew``
     - 6,960 and 6,827, four-state 7,035 and 6,876
     - 0.5 and 0.3 s
   * - ``test=re_errors``
     - 13,796
     - 0.6 s
   * - ``test=resets``
     - 10,092, four-state 10,128
     - 0.9 s
   * - ``test=sweep_ring_settings``
     - 21,393, four-state 21,389
     - 1.1 s
   * - ``test=sweep_core_settings``
     - 60,269, four-state 60,570
     - 2.9 s
   * - ``test=sweep_ring_status``
     - 12,650
     - 0.7 s
   * - ``test=sweep_core_status``
     - 22,022
     - 1.3 s
   * - ``test=row``
     - 28,327
     - 2.5 s
   * - ``test=row_read``
     - 58,119, four-state 58,092
     - 6.9 s
   * - ``test=abandon``
     - 5,557 and 5,566
     - 0.6 and 0.4 s
   * - ``test=after_re_reset``
     - 5,331
     - 0.5 s
   * - ``test=after_re_start``
     - 2,513
     - 0.2 s
   * - ``test=after_re_abandon``
     - 4,566, also with ``+short=24``
     - 0.3 and 0.4 s
   * - ``test=arrival``
     - 10,517
     - 0.8 s
   * - ``test=second_start``
     - 7,079
     - 0.5 s
   * - ``test=late_extra``
     - 13,796
     - 1.1 s
   * - ``test=back_to_back``
     - 22,004
     - 1.9 s
   * - ``test=core_reset``
     - 4,613
     - 0.3 s
   * - ``test=ring_reset``
     - 3,699
     - 0.4 s
   * - ``test=six_pair``
     - 1,575
     - 0.1 s
   * - ``test=completion_tie``
     - 23,756
     - about 1.5 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
     - Measured
   * - cycles from the first RE of a 273-PRB symbol to ``hword_ready``, the
       streams 24 REs apart (``FIGURE symbol_cycles``)
     - ``test=workload``
     - 3,400
     - 3,366
   * - cycles from the first of 819 back-to-back requests to the last H word
       (``FIGURE readout_cycles``)
     - ``test=workload``
     - 826
     - 825
   * - cycles from the last RE to ``hword_ready``
     - ``test=row``, ``test=row_read``, ``test=back_to_back``
     -
     - 66, 65 or 66, 68
   * - highest window FIFO fill, of 6 pairs, symbols back to back
     - ``test=full_rate``, ``test=row``, ``test=row_read``
     -
     - 4
   * - highest window FIFO fill, of 6 pairs, symbols back to back and
       started after completion
     - ``test=back_to_back``
     -
     - 5
   * - highest window FIFO fill, of 6 pairs, the other runs
     - ``test=cases``, ``test=re_errors`` and the extra runs with an
       abandoned symbol, a reset or a status case
     -
     - 5

The main bench first measured 3,366 and 825 cycles at ``187f5ca``, and
they are the same at ``a273fe9``, whose readout compares the index a cycle
later, and at ``c17460e``. The specification expects a backlog of four or
five pairs at the start of every symbol, which is what the window FIFOs
show. In ``test=back_to_back`` the fill of 5 first came in group 0 of
antenna 0 at symbol 1 and of antenna 1 at symbol 2, the two symbols that
start right after the last RE of the one before, and in group 1 of every
antenna at symbol 0. No run filled a FIFO or pushed a pair into a full one.

Extra bench of the derivative with delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fr-bench-delays`` runs the derivative's extra bench on the final
netlists of both levels with the layout's delays at SS and FF, in the same
way as release 1.5's check: every run of the configuration but the two
rows, whose 273-PRB symbols at one RE a cycle ``back_to_back`` repeats, with
the derivative's own cases in ``tests/extra_fr``, judged as described under
`Judging a run`_: 14 runs, ``completion_tie`` among them, at both corners
and both levels, 56 in all. On the current layout, the partition of run 27
and the top of run 31, all 56 pass (run 33), and each leaves unapplied only
the interconnect delays from its level's output buffers to its ports (158
in the partition, 760 at the top). Six lines are excused, all at the top at
SS in the two cycles after a fall of ``rst_n``: two hold lines of
``u_ring_master.holds_settings`` in ``after_re_reset`` and four setup lines
of two clock gates of ``u_re_fanout`` in ``core_reset``. The two rows did
not run with delays.

Coverage and mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both benches cover 96.5% of the partition's lines (1,271 of 1,317) and 93.3%
of its branches (656 of 703), and 97.2% (1,618 of 1,664) and 94.5% (801 of
848) of the top's, against 90%. The main bench alone reaches the same
figures at both levels. The sign-off command's draws did not move with the
readout change of ``a273fe9``, and its survivors there were those that the
runs before that change had left.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Over all modules
     - In control logic
     - Survivors
   * - ``ce_antenna_fr``
     - ``a273fe9``
     - 30 of 30
     - 19 of 20
     - 109
   * - ``kootenay_ce_fr``
     - ``a273fe9``
     - 28 of 30
     - 17 of 20
     - 1, 6, 97, 98 and 103
   * - ``ce_antenna_fr``
     - ``c17460e``
     - 30 of 30
     - 19 of 20
     - 109
   * - ``kootenay_ce_fr``
     - ``c17460e``
     - 29 of 30
     - 17 of 20
     - 6, 97, 98 and 103

The bars are 26 of 30 and 14 of 20. At the top one mutant in each draw was
set aside by the sign-off command's rules, without proof, and drawn again.
Without the extra bench the top's draw catches 28 of 30, since survivor 1
is caught by ``test=six_pair`` alone.

Surviving mutants of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was applied by hand to the instance that the draw names, in a
copy of the RTL in the build folder, and all 27 runs of both benches were
run on that copy in the four-state simulator. Unless the text says
otherwise, every pin of the top and of the five partitions then had the
same value as on the RTL in every cycle of every run. The probe described
below counts the conditions that the arguments need.

- Survivor 1 (top, all modules): bit 1 of ``3'd6`` inverted in the
  ``times_count`` of ``centred_square`` in group 0's solver of antenna 0. In
  the netlist that the draw mutates each variable of that case has a compare
  of its own, and the mutant changes the carry's alone, so a count of 6 keeps
  the default item's carry. Every centred square of a six-pair window is then
  one unit too high. In ``test=cases`` and ``test=full_rate`` that moved the
  residual of pair 2 by 4 to 458 units, in residuals of 6.6 x 10^3 to 3.4 x
  10^8. No noise of the runs rounded differently, so no word changed. The case
  ``six_pair`` puts antenna 0's noise within that reach of a rounding step
  (Reference model, Test cases), and ``test=six_pair`` now fails on all 12
  words of the case with the mutant applied by hand. The noise field of symbol
  0 reads 0x0010 against the model's 0x0011, and symbol 1's estimates differ
  under the largest regularization. Without the mutant the run passes, and the
  mutant check at ``c17460e`` catches the mutant with it.
- Survivor 6 (top, all modules): ``scan_mode`` stuck at 0 at the inverter of
  the core reset synchronizer, as in release 1.5. The bypass then ORs the pin
  with the second stage in scan mode, but the second stage is cleared at once
  while the pin is low, so the output is still the pin in scan mode and the
  second stage otherwise. The mutant is equivalent. The sign-off proof cannot
  show it because it cuts out the kit cells of the bypass, and no run raises
  ``scan_mode``.
- Survivor 97 (top, control): ``written_symbol[0] != done_next`` stuck at 1 in
  antenna 0's tracker, so that completion no longer waits for group 0's last
  estimate write. Release 1.5's reason, that one solver takes the groups in
  turn, does not hold with two solvers, but group 0's last write still never
  comes after group 1's. Both solvers leave reset together and take windows in
  the same phase of their counters. Pair n of group 0 closes one RE before
  pair n of group 1. A window waits for its own symbol's start terms alone,
  and the power pipeline writes group 0's two cycles ahead of group 1's. A
  window with residual work waits a slot only behind another one with work,
  and two windows in a row of one group never both have work, because even and
  odd pairs alternate and a terminator has no ports. A window of a masked
  group still passes through its solver, and an abandon cuts both groups at
  the same token. So group 0's window n is never taken after group 1's, in any
  mask, abandon, wait for the residual slot or wait for the start terms.
  Besides, the noise of a symbol is final only after group 0's last residual,
  three cycles after its last estimate, except where the noise order passes a
  symbol at once (abandoned, which never completes, or with mask 0000). Over
  all 27 runs the probe saw 2,116 symbol ends on the four antennas, with group
  0's last write first 921 times and in the same cycle as group 1's 1,195
  times, and no cycle in which the noise was final and group 1's last estimate
  written but not group 0's.
- Survivor 98 (top, control): the reset term of antenna 1's sequence FIFO gate
  stuck off, as in release 1.5. The FIFO's tail is then not cleared while the
  partition is in reset. The FIFO is read only by REs of an open symbol, and
  every symbol opens with ``re_sym_start``, which clears the tail and opens
  the gate itself, while the credits come from the debt registers, whose own
  gate keeps its reset term. So after a reset nothing reads the stale tail
  before a start has cleared it. The probe saw no cycle between a reset and
  the next start in which the front end expected or took an RE.
- Survivor 103 (top, control): the write of entry 0 of antenna 3's sequence
  FIFO lost while the FIFO holds one value and is read in the same cycle,
  where the shift from entry 1 then wins. At one RE a cycle a stream takes a
  value every second cycle and the spine can send one in every cycle, so once
  a FIFO has filled after a start it keeps at least 9 values at the skew limit
  (Kootenay-CE full-rate derivative specification, Sequence credits). It holds
  a single value as it is written and read only while it is first filled, on a
  stream whose first RE comes within a few cycles of its start. The 32-cycle
  rule forbids that timing, and the interface gives those REs no sequence
  value. The probe counted the event 8 times, each at RE 1 or 3 of a stream of
  ``test=re_errors`` that starts 1 to 4 cycles after its start, whose first 32
  REs the bench sends as zeros, and never on a stream that kept the rule. A
  dropped antenna drains the others further. The drop comes when a leading
  credit count reaches 20, and the next value reaches the leading FIFOs after
  three more of their reads, which leaves them 2 values. In the drop case of
  ``test=re_errors`` antenna 3 is the one held back, and a copy of the bench
  that holds antenna 0 instead did not meet the event either. The bench's own
  partition meets it at every odd RE of its paced sequence, and with the
  mutant in every copy of the partition ``test=cases`` fails there on both
  seeds (``partition: est_status x000, expected 0000``), because entry 0 takes
  the unset entry 1.
- Survivor 109 (partition, control): ``table_aborted[est_symbol[h]]`` stuck at
  0 in the tracker's ``needed``. Estimates of an abandoned symbol then enter
  the power pipeline as those of a live one. They write that symbol's port
  powers and history entries, which the next symbol's start terms and its own
  first 20 estimates overwrite before any window reads them, so no word, noise
  or flag changes. Only the timing does. When a symbol is abandoned, each
  window unit puts a terminator window in its place as the next symbol's first
  pair arrives, and the terminators' estimates leave the solvers about when
  the next symbol's first windows are offered. With the mutant their four
  operations go ahead of that symbol's start terms, and it completes four
  cycles later. In the copy with the mutant, the symbol after an abandoned one
  completed four cycles later on some antennas in ``test=abandon`` with both
  seeds, ``test=after_re_start`` and ``test=after_re_abandon +short=24``.
  ``hword_ready`` rose four cycles later in all of them but ``test=abandon``
  with seed 3, where another antenna completed later still. Every H word,
  noise and status was the RTL's. The probe counted 114 estimates of abandoned
  symbols that would feed a term, in seven runs. The interface bounds
  completion only from above, and a 273-PRB symbol at the skew limit completes
  34 cycles inside its 3,400. The four cycles add at most one pair to a window
  FIFO that held 5 of its 6 at most in every run, and the copy with the mutant
  reached the same fills. So no legal input shows this mutant other than as a
  completion four cycles later, which the interface allows.

The probe, ``tb/kootenay_ce_fr_probe.sv``, is built as a second top module
beside either bench, with ``+define+PROBE_BENCH=kootenay_ce_fr_extra_tb``
for the extra bench. It reads the four partitions inside the design, so
sign-off never builds it. At the end of a run it prints a line for each
antenna and one for the order of the groups' last writes, and it fails the
run with ``$error`` on a completion that group 0's last write would still
hold back, on a last write of group 0 after group 1's, on a one-value write
and read in a stream that kept the 32-cycle rule (``+probe_early_gap=N``
moves that limit), on a FIFO read between a reset and the next start, and
on any cycle with ``scan_mode`` high. It passes all 27 runs at ``c17460e``.

Checks of the derivative seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check of the derivative's benches, case generator, status model and
probe was seen to fail on a broken copy of the RTL, of the bench or of its
inputs, which was kept out of the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - release 1.5's rate rule put back into ``ce_descramble_fr``
     - every run of the main bench fails, mostly with ``hword_ready`` not
       rising after the last RE
   * - an RE in the cycle after another flagged as extra
     - eleven runs fail on a status of x1 with every antenna's bit set
   * - extra REs not flagged
     - ``test=cases`` (``partition: est_status 0000, expected 0010``) and
       ``test=re_errors`` (status 0101, expected flags 21)
   * - ``est_done`` 40 cycles late
     - the workload fails, 3,405 cycles against 3,400
   * - the first front-end stage flushed by a start
     - only ``test=cases`` and ``test=full_rate`` fail, with H words that
       differ after a start in the cycle after the last RE
   * - H words one cycle late, or a third LLR stage
     - every run fails at the first request or beat
   * - the main bench at one RE in two cycles
     - cases, full_rate, skew, re_errors and the workload fail, and the
       bench's partition at that rate fails both runs of ``test=cases``
   * - a completion limit of 60 cycles
     - the top's and the partition's completion checks fire
   * - the next symbol posted only after the last RE
     - ``test=cases`` and ``test=full_rate`` fail on the chain check
   * - the extra bench on release 1.5's cases (``+cases=tests/extra``)
     - ``test=arrival`` fails (``step 0 ... does not match``)
   * - a status file that starts the next symbol 3,360 cycles after the
       first RE
     - ``test=back_to_back`` fails (``hword_ready did not rise within 3360
       cycles``)
   * - one status word changed
     - the ring's sequence fails (``status 0281 of the model never read``)
   * - ``+short=25``
     - refused
   * - the reset of ``test=after_re_reset`` a cycle later
     - 0 of 2 resets counted at the top's and at the partitions' pins
   * - release 1.5's top under the derivative's name
     - row, arrival, back_to_back and after_re_abandon fail, since its rate
       rule drops every second RE (status 0x00f1 where the model gives
       0x0101)
   * - the main bench's case ``small_prb`` under the extra bench's
       ``test=abandon``
     - ``symbol 0 of 1 PRBs completed before the status of its start was
       read``
   * - one status word changed in a copy of ``tests/extra_fr/``
     - ``gen_cases.py --extra --rate full --check`` fails (``differs from the
       generator's output``)
   * - ``arrival`` with no regularization after the finished strong symbols
     - ``the noise from before the strong symbol changes only 0 words``
   * - release 1.5's ``arrival`` under full-rate status words
     - ``abandoned on 0001, not 0000``
   * - back-to-back starts 3,399 cycles after the first RE
     - the status model stops, where 3,400 gives 0x0101 and then 0x0201
   * - a start 9 cycles after a full symbol's last RE, and streams 25 REs
       apart
     - the status model stops, where 8 cycles and 24 REs pass
   * - one RE a cycle under the half rate
     - every antenna flagged (0x00f1 after the start)
   * - ``six_pair`` with the random seed 386 in place of 385
     - ``one unit in the centred squares of the six-pair windows of antenna 0
       changes only 0 words``
   * - the carry of ``six_pair``'s check added to five-pair windows too
     - ``the explained energy with the carry differs from the model's off
       the six-pair windows``
   * - survivor 1 applied by hand
     - ``test=six_pair`` fails on all 12 words (``H word of index 0 ...
       differs``)
   * - group 0's last write reported 16 cycles late by the estimate store
     - the probe counts 82 completions without it and 36 later last writes
       in ``test=skew``
   * - ``expecting`` kept through a reset
     - the probe counts 507 FIFO reads before a start on antenna 0 in
       ``test=resets``
   * - ``+probe_early_gap=1``, which takes the early streams as legal
     - the probe counts 8 one-value writes and reads in ``test=re_errors``
   * - ``scan_mode`` held high in a copy of the extra bench
     - the probe counts 3,703 cycles in ``test=ring_reset``
