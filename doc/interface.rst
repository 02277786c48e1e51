Kootenay-CE interface
=====================

This page gives what is seen at the ports and registers of ``kootenay_ce`` and of
its partition ``ce_antenna``. Cycle numbers count rising edges of ``clk`` (or of
``ring_clk`` in the ring domain). An input driven in cycle 0 is captured at the
first rising edge that ends cycle 0, and an output "in cycle N" is the value that
the Nth edge after that drives. A port is only sampled while its domain is out of
reset, and no port accepts a transfer while the logic behind it is in reset.
The full-rate derivative ``kootenay_ce_fr`` is given in the Kootenay-CE
full-rate derivative interface.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz (904.2 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``fft_valid``
     - in
     - 4
     - clk
     - one RE valid per antenna stream (bit a for antenna a)
   * - ``fft_data``
     - in
     - 128
     - clk
     - RE of antenna a in bits 32a+31 to 32a, as {imag, real}, 16-bit two's complement each
   * - ``fft_sym_start``
     - in
     - 1
     - clk
     - symbol start, one cycle, with ``fft_seed``
   * - ``fft_seed``
     - in
     - 31
     - clk
     - Gold sequence initialization c_init of the symbol
   * - ``hreq_valid``, ``hreq_index``
     - in
     - 1, 10
     - clk
     - read request for one cover-pair index
   * - ``hword_valid``
     - out
     - 1
     - clk
     - H word answers a request
   * - ``hword_ready``
     - out
     - 1
     - clk
     - the current symbol's estimates are complete
   * - ``hword_data``
     - out
     - 528
     - clk
     - H word
   * - ``llr_in_valid``, ``llr_in_data``
     - in
     - 1, 160
     - clk
     - LLR bus from the decoder side
   * - ``llr_out_valid``, ``llr_out_data``
     - out
     - 1, 160
     - clk
     - LLR bus, two cycles later
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring_clk
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring_clk
     - ring frame to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - clk or ring_clk
     - scan chains, see `Scan`_

RE input
--------

Each antenna stream carries the REs of one OFDM symbol in subcarrier order,
starting at subcarrier 0 of the allocation, one RE in each cycle in which its
``fft_valid`` bit is high. A symbol of P PRBs has 12P REs on every stream. The
streams are independent: gaps may differ between them, and they may be skewed
by up to 24 REs against each other.

Each stream carries at most one RE in any two consecutive cycles, because one
solver in each partition takes the windows of both CDM groups in turn. The
fastest legal stream therefore has ``fft_valid`` high in every second cycle.
An RE in the cycle after a taken RE of its stream breaks the rule and is
ignored, as the RE cases below give. An RE that was itself ignored does not
count, so the RE after it is taken.

``fft_sym_start`` announces the next symbol. It is high for one cycle, and
``fft_seed`` is sampled with it. It must come after the last RE of the previous
symbol on every stream, and at least 32 cycles before the first RE of the new
symbol on any stream. The PRB count, port mask and regularization that apply to
the symbol are the settings that the core holds when ``fft_sym_start`` is
sampled (see `Settings`_).

.. list-table:: RE cases
   :header-rows: 1

   * - Case
     - Outcome
   * - RE before the first symbol start after reset
     - ignored
   * - RE within 32 cycles of the symbol start
     - processed; if its sequence value has not arrived it is descrambled with
       c = 0 and the antenna's sequence error flag is set
   * - RE after the 12P REs of the symbol (extra)
     - ignored, extra flag of the antenna set
   * - RE in the cycle after a taken RE of its stream (above the legal rate)
     - ignored, and the partition flags it in ``est_status`` bit 1 (extra REs
       or an RE above the legal rate). A stream of 12P REs is then one RE
       short, so the antenna's symbol is abandoned at the next
       ``fft_sym_start``: ``est_done`` does not rise for it, ``hword_ready``
       does not rise for that symbol, and status bit 4+a is set for antenna a.
       Status bit 2 stays clear, because the spine counts 12P REs on the
       stream. The next symbol at the legal rate is estimated normally. If
       the stream also carries extra REs, the partition can reach 12P taken
       REs and complete the symbol on REs shifted by one; bit 4+a is still
       set, and that antenna's estimates of the symbol are not valid.
   * - RE in the cycle in which ``fft_sym_start`` is sampled
     - ignored and not flagged. It counts for neither symbol, so a symbol that
       still expected it is abandoned as missing REs
   * - Symbol start before 12P REs on a stream (missing REs)
     - the antenna's symbol is abandoned, its estimates are not completed,
       ``hword_ready`` does not rise for that symbol, and the incomplete flag is set
   * - Symbol start before the settings are valid after a core reset
     - the symbol is skipped: its REs are ignored and set no flag, no
       estimates, ``hword_ready`` stays low, skipped flag set
   * - Second symbol start while REs of a symbol are still expected
     - as missing REs; the new symbol starts normally

Descrambling uses the Gold sequence c(n) of TS 38.211 section 5.2.1 with
N_C = 1600 and c_init = ``fft_seed``. Sequence value m is the bit pair c(2m),
c(2m+1), and REs 2m and 2m+1 of each stream use value m.

Readout
-------

A request is a cycle with ``hreq_valid`` high. Every request accepted out of
reset is answered exactly six cycles later with one cycle of ``hword_valid``,
whatever the index or the state of the estimates, unless a core reset comes
first: a request in cycle 0 gives its H word in cycle 6. Requests may come in
every cycle. The answers come in request order.

.. list-table:: H word
   :header-rows: 1

   * - Bits
     - Field
   * - 32i+15 to 32i
     - real part of estimate i, i = 4a + p, antenna a, port 1000+p
   * - 32i+31 to 32i+16
     - imaginary part of estimate i
   * - 527 to 512
     - combined noise variance, floor of the mean of the four antennas' values

A request is served when ``hword_ready`` is high in the cycle of the request and
the index is below 3P, where P is the PRB count of the symbol whose estimates are
held. A served request returns the estimates of cover-pair index ``hreq_index``
of both CDM groups. Any other request (estimates not ready, or an index of 3P or
more, up to 1023) returns an H word of all zeros. Because reads are only made
while ``hword_ready`` is high, a read and an estimate write never meet.

``hword_ready`` rises once all four antennas have completed the current symbol,
and falls in the cycle after ``fft_sym_start`` is sampled. A symbol whose REs
have all arrived is still processed in full when the next symbol starts before
its estimates are complete, so its noise reaches the next symbol, but it is not
counted as completed and ``hword_ready`` does not rise for it. From the first RE of a
273-PRB symbol, with every stream at one RE every second cycle and the streams
skewed by up to 24 REs, it rises within 6,800 cycles. ``hword_ready`` rises
within 120 cycles of the symbol's last RE on every stream.

Estimates
---------

Estimates are 16-bit two's complement {imag, real} in the scale of the REs. A
port that the port mask leaves out reads exactly zero. A mask of 0000 completes
each symbol normally: every index reads zero, the noise field keeps its previous
value, and ``hword_ready`` rises. The noise variance is 16-bit unsigned, in units
of 256 RE LSB squared, and saturates at 65535. The specification gives the
arithmetic.

LLR bus
-------

``llr_out_valid`` and ``llr_out_data`` repeat ``llr_in_valid`` and ``llr_in_data``
exactly two cycles later. During a core reset no LLR beat is accepted and
``llr_out_valid`` is low. The data of a cycle without valid is not specified.

Settings
--------

The settings are held in the ring domain and sent to the core as one held bus
with a four-phase handshake. Any write to a setting starts a transfer of all
three, once any transfer in progress has ended. The core captures the bus only
while the request is high, so a transfer that a reset cuts off leaves the old or
the new settings, never a mix. The core applies the settings that it holds at
each symbol start, so a change never takes effect within a symbol. A symbol
takes the settings that the core has captured by the edge that samples its
``fft_sym_start``.

While both domains are out of reset, a write reaches the core within 16
``ring_clk`` cycles (64 ns) of the ``ring_clk`` edge that captures its frame,
even when it has to wait for a transfer in progress. Writes of
several registers that should apply to one symbol must therefore all enter
the ring at least 16 ``ring_clk`` cycles before its ``fft_sym_start``. Each
transfer carries the three registers as they stand when it starts, so writes
in quick succession can reach the core in two transfers.

Each side sends a level to the other through a synchronizer to say that it is
out of reset. When the core's level rises, the ring side sends a full transfer
of its settings. When the ring's level rises, the core sends a full status
transfer. After a core reset the core holds no settings until a transfer
completes. After a ring reset the ring registers hold their reset values, which
then reach the core by a transfer. After a reset of either domain, the settings
reach the core within 48 ``ring_clk`` cycles of the edge at which the later of
the two domains leaves reset.

Ring
----

The ring carries one 32-bit frame in each cycle with ``ring_in_valid`` high. The
node answers two cycles later on ``ring_out``, one frame for each frame in.

.. list-table:: Frame
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 30
     - kind: 00 idle, 01 write, 10 read, 11 response
   * - 29 to 24
     - hop count
   * - 23 to 16
     - register address
   * - 15 to 0
     - data

.. list-table:: Node behaviour
   :header-rows: 1

   * - Frame in
     - Frame out
   * - write or read, hop count 0
     - response, hop count 0, same address, data = register value after the
       write (a write to a read-only or unknown address changes nothing)
   * - write or read, hop count above 0
     - the same frame with the hop count less one
   * - idle or response
     - the same frame

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``prb_count``
     - RW, bits 8 to 0
     - 273
     - PRBs per symbol; a write of 0 stores 1, and a write whose 16-bit data is
       above 273 stores 273
   * - 0x01
     - ``port_mask``
     - RW, bits 3 to 0
     - 1111
     - bit p enables port 1000+p
   * - 0x02
     - ``regularization``
     - RW, bits 15 to 0
     - 0x0100
     - unsigned, 8 integer and 8 fraction bits (0x0100 is 1.0)
   * - 0x03
     - ``status``
     - RO
     - 0
     - last status sent by the core, see below
   * - other
     -
     - RO
     - 0
     - reads 0

Unused bits of a register read 0.

.. list-table:: Status
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - the core holds settings
   * - 1
     - the last symbol start was skipped for lack of settings
   * - 2
     - the last symbol was incomplete on some antenna (missing REs)
   * - 3
     - the sequence generator dropped some antenna in the last symbol
   * - 7 to 4
     - antenna a had an error in its last symbol (bit 4+a): sequence error, extra
       REs, an RE above the legal rate, missing REs or dropped sequence
   * - 15 to 8
     - count of completed symbols, modulo 256

The core sends its status whenever it changes, after each symbol start and each
completed symbol, and in full when the ring's out-of-reset level rises. While
both domains are out of reset, the ``status`` register holds a new status
within 48 ``ring_clk`` cycles of the cycle in which the core forms it.

Status of a symbol start
~~~~~~~~~~~~~~~~~~~~~~~~

With ``fft_sym_start`` sampled in cycle 0, the status that the start leaves is
formed in cycle 5 and is final from cycle 6, when the core sends it. By then
every event of the closing symbol has reached the status, however late its RE
came. The status keeps the closing symbol's flags, or those of the abandoned
symbol, together with the events of the symbol's last REs.

The table gives the outcome for the last RE of antenna a's stream, which
follows the RE before it in the next cycle (above the legal rate) and arrives
in cycle t. The other streams are complete. Bit 0 is set throughout.

.. list-table:: Last RE above the legal rate, by arrival cycle
   :header-rows: 1

   * - Arrival cycle t
     - Status after the start
     - Status after the next symbol
   * - -1 or earlier
     - bit 4+a set, bit 2 clear: the symbol is abandoned, and the spine counts
       12P REs on the stream
     - bit 4+a clear, count one higher
   * - 0
     - bits 2 and 4+a set: the RE comes with the start, is ignored and not
       flagged, and the stream is one RE short
     - bit 4+a clear, count one higher
   * - +1
     - bits 2 and 4+a set: the RE before it comes with the start and is
       ignored, and this RE is the next symbol's first RE, so the stream of the
       closing symbol is two REs short
     - bit 4+a set, count one higher: the next symbol is completed on 12P+1 REs
       of that stream, with a sequence error and an extra RE, and that
       antenna's estimates of it are not valid

A start that follows a completed symbol keeps that symbol's count and flags
in the same way. Every RE of a stream after the symbol's 12P REs is extra,
and one that arrives in cycle -1 or earlier sets bit 4+a of the status that
the start leaves. For example, an extra RE on antenna 1 in cycle -1 after
the 12th completed symbol gives status 0x0C21 after the start (count 12,
bits 5 and 0), and 0x0D01 once the next symbol has completed. An extra RE in
cycle 0 is ignored without a flag, as is any RE in that cycle.

A second start 1 to 4 cycles after the first abandons the symbol that the
first one started, with missing REs on every antenna. Each start's status is
formed from its own symbol, in the fifth cycle after that start, and is sent
once, so a flag of the first start's symbol never lands in the second's
status. The second status follows the first by as many cycles as the starts
are apart. Whether the ring receives the first one depends on where its
status transfer stands, as for any status change during a transfer: with the
second start 1 cycle after the first, the transfer loads the second status,
and the ring reads only that one.

An RE of the new symbol in the 32 cycles after its start (see the RE cases)
flags the new symbol. Its earliest flag reaches the readout in cycle 7, after
the closing symbol's status has been formed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles
     - clears the core: estimates and settings invalid, ``hword_valid``,
       ``hword_ready`` and ``llr_out_valid`` low, no RE, request or LLR beat
       accepted, the core's half of both handshakes cleared
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring node and its registers, ``ring_out_valid`` low, no frame
       accepted, the ring's half of both handshakes cleared

Both resets assert asynchronously and release through two-stage synchronizers.
The edge at which a reset is taken depends on how far its fall leads a clock
edge at the pins:

.. list-table::
   :header-rows: 1

   * - Reset
     - Fall before edge k of its clock
     - Outputs
   * - ``rst_n``
     - 226 ps (a quarter ``clk`` period) or more
     - ``hword_valid``, ``hword_ready`` and ``llr_out_valid`` are low from
       edge k on
   * - ``rst_n``
     - less than 226 ps
     - each of the three outputs is low from edge k or from edge k+1, each on
       its own, and their values in cycle k are not specified
   * - ``ring_rst_n``
     - 1 ns (a quarter ``ring_clk`` period) or more
     - ``ring_out_valid`` is low from edge k on
   * - ``ring_rst_n``
     - less than 1 ns
     - ``ring_out_valid`` is low from edge k or from edge k+1, and its value in
       ring cycle k is not specified

A reset of one domain alone leaves the other running. The other domain then
completes or abandons its transfer and resends its data when the reset domain
is out of reset again. A domain leaves reset at the second rising edge of its
clock at which its reset pin is high, and accepts transfers normally from the
cycle after that edge. The specification derives the minimum lengths.

Requests that meet
------------------

Where two requests or events can meet on one register, bus or memory, the
table gives the outcome, or says that their order is free and what either
order gives. Cases of a single RE stream are in the RE cases above.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request in the cycle in which ``fft_sym_start`` is sampled
     - served from the estimates held, with the PRB count of their symbol, if
       ``hword_ready`` is high in that cycle, because it falls only in the
       next one
   * - symbol completes in the cycle in which the next ``fft_sym_start`` is
       sampled
     - the start comes first: the symbol is processed in full, is not counted
       as completed, and ``hword_ready`` does not rise for it
   * - request and an estimate write
     - cannot meet: reads are made only while ``hword_ready`` is high, and the
       first estimate of the next symbol is written more than 32 cycles after
       the ``fft_sym_start`` that lowers it
   * - settings transfer and ``fft_sym_start`` in one cycle
     - as `Settings`_ gives, by the edge at which the core captures the
       transfer
   * - settings write during a symbol
     - the symbol keeps its settings, and the write applies from the first
       symbol start after its transfer
   * - settings write less than 16 ``ring_clk`` cycles before
       ``fft_sym_start``
     - order free: the symbol gets the old or the new value of each register,
       never a mix within one register, and several such writes may apply in
       part
   * - status change during a status transfer
     - a full transfer of the status as it then stands follows the current
       one, so the ring may skip a status between two of its reads, while
       bits 15 to 8 still count every completed symbol
   * - status read while a new status arrives
     - order free: the read returns the old or the new status, whole
   * - ring write and read of one register
     - frames act one a cycle in the order of arrival: a write's response
       carries the value after the write, and every later read returns it
   * - ring write to ``status`` or to an address without a register
     - changes nothing, and the response carries the register's value (0 for
       an address without a register)
   * - core reset with requests or LLR beats in flight
     - they are dropped: ``hword_valid`` and ``llr_out_valid`` are low from the
       first ``clk`` edge that takes the reset (see `Resets`_), and no answer or
       beat follows
   * - core reset during a symbol
     - the symbol is lost, and every symbol start after the reset is skipped
       (status bit 1) until a settings transfer has reached the core
   * - core reset during a settings transfer
     - the core holds no settings after the reset. The ring finishes the
       transfer that the reset cut off, if any, and sends a full transfer
       when the core's out-of-reset level reaches it
   * - core reset during a status transfer
     - the ring keeps the last status that it received whole, until the core,
       out of reset, sends a full status (bit 0 clear and a count of 0)
   * - ring reset during a settings transfer
     - the core keeps the old or the new settings, whole. Out of reset, the
       ring sends its reset values in a full transfer, and they apply from the
       next symbol start after they arrive
   * - ring reset during a status transfer
     - ``status`` reads 0 until the core's full status transfer arrives, which
       the ring's out-of-reset level starts
   * - ring reset with frames in the node
     - the frames in flight are lost, and ``ring_out_valid`` is low during the
       reset
   * - both resets together
     - as each alone. Once both domains are out of reset, the core receives
       the ring's reset values and the ring receives the core's status
   * - ``fft_sym_start``, request or LLR beat during a core reset, frame
       during a ring reset
     - ignored

Partition ``ce_antenna``
-------------------------

Every port of the partition is registered at its boundary, in both directions.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``re_valid``, ``re_data``, ``re_sym_start``
     - in
     - 1, 32, 1
     - RE stream of the antenna, at most one RE in two consecutive cycles;
       symbol start
   * - ``seq_valid``, ``seq_bits``
     - in
     - 1, 2
     - one sequence value, {c(2m+1), c(2m)}
   * - ``seq_credit``
     - out
     - 1
     - one cycle for each sequence value consumed
   * - ``cfg_prb_count``, ``cfg_port_mask``, ``cfg_regularization``
     - in
     - 9, 4, 16
     - settings, held from ``re_sym_start`` to the end of the symbol
   * - ``hreq_valid``, ``hreq_index``
     - in
     - 1, 10
     - read request
   * - ``hpart_data``
     - out
     - 128
     - four estimates of the request, port p in bits 32p+31 to 32p
   * - ``hpart_noise``
     - out
     - 16
     - noise variance of the antenna
   * - ``est_done``
     - out
     - 1
     - the estimates of the last symbol are complete; falls after ``re_sym_start``
   * - ``est_status``
     - out
     - 4
     - flags of the last symbol: 0 sequence error, 1 extra REs or an RE above
       the legal rate, 2 an estimate saturated, 3 the noise saturated
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

The partition's request path has fixed timing: ``hreq_valid`` at the partition
pin in cycle 0 gives ``hpart_data`` at its pin in cycle 3. ``hpart_data`` holds its
value in cycles with no request.

Bits 0 and 1 of ``est_status`` rise during the symbol, as their events occur,
and bits 2 and 3 rise with ``est_done``. With ``re_sym_start`` at the pin in
cycle 0, ``est_done`` and bits 2 and 3 are low from cycle 2 and bits 0 and 1
from cycle 3.

An RE in the cycle of ``re_sym_start`` is ignored and not flagged. A sequence
value that arrives with ``re_sym_start`` belongs to the old symbol and is
discarded with the FIFO, without a credit. A request in a cycle in which the
partition writes an estimate returns a word that is not specified, whichever
bank the write goes to. Each group's four banks share one address, and a
write takes it, so the bank that the request reads returns the word at the
write's address. For example, a request for index 5 while pair 8 is written
returns pair 9 on ports 1000 and 1001. The spine never sends such a request,
because it passes requests on only while ``hword_ready`` is high, and the
first estimate of a symbol is written more than 32 cycles after the
``fft_sym_start`` that lowers it.

Sequence credits
----------------

Each partition holds a 24-entry sequence FIFO. At a symbol start the partition
discards its FIFO and the spine sets the partition's credit count to 24 and
ignores credits that arrive in the next 8 cycles, which covers every credit in
flight from the previous symbol. The generator sends each value to all four
partitions in one cycle when every partition that is still live has a credit.
A partition whose credit count is 0 while another live partition's count is 20
or more cannot be within the allowed skew. The generator drops that partition
for the rest of the symbol. The partition's symbol completes with the REs it
gets and is flagged, and its estimates are not valid. The other antennas are
not affected.

Scan
----

Scan bits 8a+c, c = 0 to 7, are chain c of antenna a. Bits 32 to 34 are the
spine's chains on ``clk`` and bit 35 its chain on ``ring_clk``. In shift mode
(``scan_en`` and ``scan_mode`` high) every clock gate passes and each chain shifts
one bit per clock.
