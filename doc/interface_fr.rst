Kootenay-CE full-rate derivative interface
==========================================

The full-rate derivative ``kootenay_ce_fr`` is the Kootenay-CE estimator with
one solver for each CDM group in every partition (``ce_antenna_fr``). It can
take an RE on every stream in every cycle, so it has no rate rule. Its ports,
registers, readout, LLR bus, ring, settings, status, resets, clocks and modes
are those of ``kootenay_ce``, and this page gives only what differs. The rest
is taken from the Kootenay-CE interface, whose cycle numbering we use here.

.. list-table:: Sections of the Kootenay-CE interface
   :header-rows: 1

   * - Section
     - In the derivative
   * - Top-level ports
     - as given, for ``kootenay_ce_fr``
   * - RE input
     - the rate rule and one row of the RE cases are replaced, see `RE input`_
   * - Readout
     - as given, with the completion bound of `Readout`_
   * - Estimates, LLR bus, Settings
     - as given
   * - Ring
     - as given, with one row of the status replaced, see `Status`_
   * - Status of a symbol start
     - as given, with the table of the last RE replaced, see `Status of a
       symbol start`_
   * - Resets
     - as given, including the reset assertion rows (the edge at which each
       reset is taken, by how far its fall leads a clock edge at the pins)
   * - Requests that meet
     - as given
   * - Partition ``ce_antenna``
     - as given for ``ce_antenna_fr``, with two rows replaced, see `Partition
       ce_antenna_fr`_
   * - Sequence credits, Scan
     - as given

RE input
--------

Any RE timing is legal. Each stream may carry one RE in every cycle, with gaps
of any length, and the streams may be skewed by up to 24 REs against each
other. No RE is ignored or flagged for its timing alone. Bit 1 of each
partition's ``est_status`` therefore means extra REs alone, that is more than
12P REs on the stream in one symbol. The rules for ``fft_sym_start`` are
unchanged. It comes after the last RE of the previous symbol on every stream,
and at least 32 cycles before the first RE of the new symbol.

In the RE cases of the Kootenay-CE interface, the row "RE in the cycle after a
taken RE of its stream (above the legal rate)" is removed, since such an RE is
taken like any other. The rows below replace it. Every other RE case holds as
given, including the RE in the cycle in which ``fft_sym_start`` is sampled,
which is still ignored and not flagged.

.. list-table:: RE cases that replace the rate rule
   :header-rows: 1

   * - Case
     - Outcome
   * - symbol start in the cycle after the last RE of a stream
     - the closing symbol keeps that RE and is processed in full, and the new
       symbol starts normally. Because the start comes before the closing
       symbol's estimates are complete, ``hword_ready`` does not rise for that
       symbol and it is not counted as completed, but its noise reaches the
       new symbol
   * - symbol start in the cycle after an RE of a stream that still owes REs
       (abandon)
     - as missing REs. That RE belongs to the abandoned symbol, the antenna's
       symbol is abandoned, ``hword_ready`` does not rise for it, and the
       status after the start has bit 2 and bit 4+a set with the count
       unchanged. The new symbol is estimated normally
   * - core reset in the cycle after an RE
     - as a core reset during a symbol. The RE is lost with its symbol, and
       every symbol start after the reset is skipped (status bit 1) until a
       settings transfer has reached the core
   * - symbols back to back at one RE a cycle, each started in the cycle after
       the last RE of the one before, with its first RE 32 cycles after its
       start
     - every symbol is processed in full and hands its noise to the next. Only
       the last symbol of the row completes, and ``hword_ready`` rises for it
       within the bound of `Readout`_. The status after each start shows no
       error and an unchanged count, and the count is one higher once the
       last symbol has completed

For example, if all four streams send 20 of the 24 REs of a 2-PRB symbol and
the next start comes in the cycle after the 20th, the status after that start
reads 0x03F5 when three symbols have completed before (bits 7 to 4, 2 and 0
set).

Readout
-------

The completion bounds of the Kootenay-CE interface, section Readout, are
replaced by these. From the first RE of a 273-PRB symbol, with every stream at
one RE a cycle and the streams skewed by up to 24 REs, ``hword_ready`` rises
within 3,400 cycles. It rises within 100 cycles of the symbol's last RE on
every stream. The readout itself is unchanged, and every
accepted request is answered exactly six cycles later.

Status
------

In the status register of the Kootenay-CE interface, section Ring, the row of
bits 7 to 4 is replaced by this one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7 to 4
     - antenna a had an error in its last symbol (bit 4+a): sequence error,
       extra REs, missing REs or dropped sequence

Status of a symbol start
------------------------

The timing of the status is unchanged. With ``fft_sym_start`` sampled in cycle
0, the status is formed in cycle 5 and is final from cycle 6, and every event
of the closing symbol has reached it by then.

The table "Last RE above the legal rate, by arrival cycle" is replaced by the
one below. It gives the outcome when the last two REs of antenna a's stream come in
consecutive cycles, the last one in cycle t. This is now the normal timing at
one RE a cycle. The other streams are complete, and bit 0 is set throughout.
Only the first row differs from release 1.5.

.. list-table:: Last RE at one RE a cycle, by arrival cycle
   :header-rows: 1

   * - Arrival cycle t
     - Status after the start
     - Status after the next symbol
   * - -1 or earlier
     - bits 2 and 4+a clear: the stream is complete. The closing symbol is
       counted only if it completed before the start
     - bit 4+a clear, count one higher
   * - 0
     - bits 2 and 4+a set: the RE comes with the start, is ignored and not
       flagged, and the stream is one RE short
     - bit 4+a clear, count one higher
   * - +1
     - bits 2 and 4+a set: the RE before it comes with the start and is
       ignored, and this RE is the next symbol's first RE, so the stream of the
       closing symbol is two REs short
     - bit 4+a set, count one higher: the next symbol is completed on 12P+1
       REs of that stream, with a sequence error and an extra RE, and that
       antenna's estimates of it are not valid

For example, on antenna 2 after three completed symbols, a last RE in cycle 0
gives 0x0345 after the start and 0x0401 once the next symbol has completed.
On antenna 3 after four, a last RE in cycle +1 gives 0x0485 and then 0x0581.

Partition ``ce_antenna_fr``
---------------------------

The partition has the ports, boundary registers and request timing of
``ce_antenna``. Two rows of its port table are replaced.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``re_valid``, ``re_data``, ``re_sym_start``
     - in
     - 1, 32, 1
     - RE stream of the antenna, up to one RE in every cycle, and symbol start
   * - ``est_status``
     - out
     - 4
     - flags of the last symbol: 0 sequence error, 1 extra REs, 2 an estimate
       saturated, 3 the noise saturated

Both groups can write an estimate in the same cycle, each into its own four
banks. A request in a cycle in which a group writes still returns a word that
is not specified for that group, as the Kootenay-CE interface gives, and the
spine never sends one.
