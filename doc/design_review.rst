Kootenay-CE design review
=========================

The plan was reviewed before any design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case and is fixed in the plan. The cases named under "Covered by"
are in ``tests/cases``, and the sign-off checks are those of the sign-off
command.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Descrambling by sign changes and an I/Q swap can only multiply by 1, j,
       -1 or -j. For c(2m) = c(2m+1) = 0 the sequence value is (1+j)/sqrt 2, so a
       flat channel h = 1 arrives as 0.707 + 0.707j and every estimate is turned
       by 45 degrees.
     - Descramble by the conjugate, (aI + bQ) + j(aQ - bI), and remove the
       factor sqrt 2 when the estimate is formed.
     - Case ``dr1_flat``: a known flat channel per port, every estimate within
       3% and 2 degrees, sequence values with c(2m) = c(2m+1) = 0 included.
   * - DR-2
     - high
     - A partition needs 12 reciprocals per pair time (four pivots in each of
       two solvers, four port powers). One shared unit gives 4, so a pair takes
       12 cycles, a 273-PRB symbol about 9,800, and REs are lost because the FFT
       cannot be stalled.
     - Three reciprocal units per partition at one result a cycle, one in each
       solver and one in the tracker, counted in the cell estimate.
     - Case ``workload`` at one RE a cycle on all four streams: no RE lost and
       ``hword_ready`` within 3,400 cycles of the first RE.
   * - DR-3
     - medium
     - The tracker had no source of residual energy, as neither the RE energy
       nor the slopes were kept. With 1 us of delay spread a noise-free symbol
       reads as about 14.5 dB SNR, about 10 dB of noise too much in the H word.
     - The window statistics add the RE energy, the solver solves all four
       unknowns and passes the explained energy, and the residual is exact for
       the level-and-slope model.
     - Case ``dr3_spread``: noise within 1.5 dB of the truth where the plain
       cover reads 17 dB high.
   * - DR-4
     - high
     - A reset of one clock domain alone loses or tears the settings. After a
       core reset the core runs on reset values while the ring still reads back
       the programmed ones. A ring reset one cycle after the request rises
       clears the held bus while the core captures it.
     - Each side signals that it is out of reset through a synchronizer, and
       the other side then sends a full transfer. The transfer register loads
       only at the start of a transfer and is not reset, and the core captures
       only while the request is high. A symbol that starts before the first
       settings is skipped and flagged.
     - Testbench reset runs: each reset alone in mid-traffic and in every cycle
       of a transfer, at minimum length, both together from a random start, and
       an access in the first cycle after each reset.
   * - DR-5
     - high
     - With port mask 0011, group 1 may carry PDSCH data at DMRS power, and all
       of its energy counts as residual. At 20 dB SNR the noise reads about
       17 dB high, in the H word and in every regularization term.
     - Only groups with an enabled port feed the noise. With no port enabled a
       symbol leaves the noise as it was.
     - Case ``dr5_mask``: noise within 1 dB of the truth where counting the data
       group would read over 21 dB high, then a symbol with mask 0000.
   * - DR-6
     - medium
     - A port masked for a symbol has a tracked power of 0. When it is enabled
       again its regularization, noise over power, saturates and its estimate
       stays near zero.
     - The power is floored at the noise, and every symbol starts each port
       afresh (from the first window, see R2-1).
     - Case ``dr6_remask``: port 1001 masked for one symbol, then within 8% of
       the port amplitude from the first pair on.
   * - DR-7
     - medium
     - Registers behind a clock gate whose enable comes from a valid see no edge
       during a synchronous reset. From an all-ones start ``llr_out_valid`` or
       ``hword_valid`` stays high during and after reset.
     - Every clock gate passes while its domain is in reset, as it does in
       scan shift.
     - Sign-off check ``gatesim`` from all ones and random starts, and the
       four-state simulation in which no control output is unknown after reset.
   * - DR-8
     - medium
     - With 16 sequence FIFO entries and 24 REs of skew between streams, the
       leading partition has 7 cycles to get a freed entry refilled, and the
       credit loop takes 5 to 7. One more register stage and an RE meets an
       empty FIFO.
     - 24 entries, with the depth derived in the specification from the skew,
       the credit loop and a margin.
     - Testbench run with the four streams skewed by 24 REs and random gaps,
       with an assertion that no RE meets an empty FIFO.
   * - DR-9
     - high
     - The middle band of the die holds 16 SRAMs, 32 mW in 240 x 92 um. With
       one feed point per bump on a 50 um grid, the SRAMs alone drop about
       2.4%, above the 1.8% then planned for the top.
     - The 2.5% is split as 0.5% in the partition and 2.0% at the top, with VDD
       and VSS bumps each on a 50 um grid, each feeding the M9 straps under its
       16 um pad.
     - Sign-off check ``ir`` at both levels, with the feed points stated in the
       top's configuration.
   * - DR-10
     - medium
     - M6 and M8 are both horizontal. With a 5.4 um M6 strap pitch and the
       partitions 180 um apart north to south, one M8 pattern lands on one
       row's supply pins and misses the other row's by 1.8 um, and neither
       level's run sees it.
     - The north-south pitch of the partitions is a multiple of their M6 strap
       pitch.
     - The floorplan check in CI tests the offset, and sign-off check ``grid``
       at the top finds every partition supply pin joined.
   * - DR-11
     - medium
     - A 4 um SRAM pin channel loses all its rows to the 2 um macro halo, so the
       hold buffers that the SRAM inputs need (50 ps hold, 10% derate) cannot sit
       next to the pins.
     - Pin channels of at least 6 um, and the hold buffers counted in the cell
       estimate.
     - Partition placement and hold at the fast corner after the clock tree,
       in a run record, and sign-off check ``slack``.

The tail from the last RE of a 273-PRB symbol to ``hword_ready`` has 124
cycles under the throughput goal and is budgeted at 120. This was noted as
tight rather than shown as a fault.

The fix of DR-3 reaches only as far as a level and a slope describe the channel
over seven pairs. At 30 kHz subcarrier spacing that is about 100 ns of delay
against the FFT timing, and at the 1 us of the failing case the noise still
reads about 31 dB high (specification, section Limits of the model).

Second review
-------------

The revised plan was reviewed again in the same way, and five more cases were
settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Settled by
     - Covered by
   * - R2-1
     - medium
     - Every symbol started a port's power at the noise floor, so the first
       20 solves of each symbol ran with the full regularization. At a setting
       of 8.0, a port enabled again read with -9 dB rms error in its first 20
       pairs.
     - The start value comes from the sums of the symbol's first window
       (``start_power``), before any regularized solve.
     - Case ``dr6_remask``, where the port reads with about -40 dB rms error
       in its first 20 pairs.
   * - R2-2
     - medium
     - The noise came from the regularized fit. Under a large setting one noisy
       symbol raised the noise, the next solves shrank the estimates, the shrunk
       fit left a large residual, and the noise stayed high.
     - The residual is computed from the unregularized fit, whose explained
       energy is a closed-form quadratic form in the window sums over one
       constant denominator per window cut and mask.
     - Case ``noise_recovery``: setting 0xffff, and the noise is back at the
       truth one symbol after a 0 dB symbol.
   * - R2-3
     - high
     - A stalled antenna starved the other three of sequence values, and left
       the credit counts ambiguous at the next symbol start.
     - The generator drops an antenna whose credit count is 0 while another's
       is 20 or more, and flags it. At a symbol start both sides discard old
       values and credits and restart with 24 (Kootenay-CE interface, section
       Sequence credits).
     - Testbench run with one stream stalled in mid-symbol: the other antennas
       complete, the stalled one is flagged, and the next symbol is estimated
       on all four.
   * - R2-4
     - low
     - A port mask of 0000 had two possible outcomes in the plan.
     - The symbol completes normally, every estimate reads zero, the noise keeps
       its value, and ``hword_ready`` rises.
     - Case ``dr5_mask``, its third symbol.
   * - R2-5
     - high
     - The top-level drop check counted no power for the partitions.
     - Handled by the top's power configuration. By default the sign-off
       command's drop check counts each hardened block at the power of that
       block's own run, which includes its SRAMs at 2 mW each, and the top
       keeps that default, so each partition's current is carried at its
       supply pins.
     - Sign-off check ``ir`` at the top, from the committed configuration on
       the layout of run 5: each partition counted at its own run's 57.5 mW,
       1.259% of drop against the top's 2.0%.

Solver change
-------------

The first synthesis of the partition showed that the planned solver could not
fit, and the solver was redesigned. The change was reviewed in the same way,
with the case that failed and the case that the change itself could break.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - The planned solver factors the 4x4 normal matrix (LDL) with four pivot
       reciprocals, each waiting for the one before. It synthesized to about
       38,000 cells per solver with a latency of 48 cycles, and the partition
       to about 106,000 cells, above the 78,000 that its ceiling of 52,000
       allows in the synthesized netlist.
     - Each port's slope is measured from the window's middle, which splits
       the normal matrix into two 2x2 blocks, each solved in closed form over
       its determinant. A window needs two independent reciprocals, the
       explained energy is a closed form over a constant denominator, and only
       windows of even pair index feed the residual. A solver is then about
       15,500 cells with a latency of 13 cycles.
     - The model check against floating-point least squares with the same
       centred regularization. The change could break a window cut at the
       allocation edge under a strong slope and a high regularization, where
       the step back to pair n multiplies the slope's error by up to six. The
       check's steep edge windows (slope 3 to 5% of the level per subcarrier,
       regularization 8,192 to 16,383) stay within their bound. Cases
       ``dr3_spread`` and ``small_prb``.

In a cut window the regularization now weighs the level at the window's middle
instead of at pair n. Under a regularization several times the level diagonal
and a strong slope, this gives a worse estimate at the edge pair than the plan
did (specification, section Limits of the model). Only ports well below the
noise are regularized that strongly.

One solver
----------

The first layout put the partition at 59,946 cells synthesized against a plan
of 26,000, with the two solvers its largest units, and the partition was
rebuilt with one solver for both groups at half the RE rate. The change was
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - medium
     - At the end of every symbol of two PRBs or more, the four windows cut at
       the allocation edge close together in each group, and eight solves
       need 32 cycles. A window unit that kept its old pace of one window
       every four cycles would hand all eight over within 12 cycles, when only
       four have started, and windows 817 and 818 of both groups would be lost.
     - Each window unit hands a window over only when the solver takes it,
       and the tail budget of 120 cycles counts the 32-cycle burst.
     - Run ``test=rate``: case ``back_to_back`` (three symbols in a row of each
       of 1, 2 and 3 PRBs) and three 273-PRB symbols at the fastest legal
       rate against the model, with the assertions ``fifo_room`` and
       ``window_kept`` of every window unit in every run. The highest FIFO
       fill seen is 3 of 6 pairs.
   * - R4-2
     - medium
     - A tracker that handed over its latest state in step with the full rate
       would give the term of pair n-3 instead of n-D at one RE every two
       cycles, and of n-2 at one RE every three. Every later estimate would
       then differ from the model and depend on the RE timing.
     - D is counted in pairs, and the term of pair n-D is read from the
       tracker's ring by its index, so no estimate depends on the RE timing
       within the legal rate.
     - Run ``test=rate``: case ``rate_gaps`` (273 PRBs after a noisy short
       symbol) at the fastest legal rate and at random legal timings gives the
       model's H words each time. The generator fails unless a delay of 19, 3
       or 2 pairs would change at least 700 of the 819 words.
   * - R4-3
     - low
     - Kept as a second setting at one RE a cycle, two solvers would miss
       their own goal (3,276 + 24 + 120 = 3,420 cycles against 3,400), and a
       setting that is synthesized and tested but never laid out is a second
       design.
     - Only the one-solver structure is built, tested and signed off. The
       two-solver design stays in the history. With one solver a symbol takes
       6,552 + 48 + 120 = 6,720 cycles against 6,800.
     - Run ``test=workload``: 6,682 cycles at the fastest legal rate with the
       streams 24 REs apart.

Also checked and held: the sequence credits (24 REs of skew are 12 values of
the 24-entry FIFO at either rate), the SRAM writes alternating between the
rows, the readout at six cycles, and the LLR legs at the smaller outline.

Release 1.1 plan
----------------

Release 1.1 recovers area and power of release 1.0 at unchanged function.
Its plan was reviewed in the same way before any change, and five faults were
found. The measured census of release 1.0 then corrected the premise of R5-1:
the layout's timer does credit clock reconvergence pessimism on hold checks
(the message about derates without that credit comes from the skew report
alone). The hold buffers came from the repair's 20 ps margin on shift paths
that meet hold by 11 to 20 ps on their own, so the fix went to the chains and
the margin of that one class.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - high
     - A uniform hold margin lowered by the credit of the worst path would
       leave paths with less shared clock path short at sign-off.
     - The chains are stitched again by clock leaf once the tree is built,
       and only the shift class (QN to the next SI) is repaired to a margin
       of its own, 8 ps. Functional, port and SRAM paths keep 20 ps, so a
       path with no shared clock path keeps a margin above zero.
     - Sign-off hold at FF in both modes and flat hold in all four contexts
       on the 1.1 layout, and the hold buffers by class before and after in
       the run record "Hold by class".
   * - R5-2
     - high
     - Sharing the tracker's start-term path over two cycles would double the
       wait at a symbol's start and fill the six-pair window FIFOs of
       back-to-back 273-PRB symbols.
     - The start terms and the noise keep their latency. Only the setting
       times noise product is shared, and it is complete at least four
       cycles before its first read. The FIFO stays at six pairs.
     - Extra bench, ``test=row``: eight back-to-back 273-PRB symbols at the
       fastest legal rate, streams 24 REs apart, highest fill 3 of 6, no
       pair lost. ``test=row_read`` reads every symbol of such rows.
   * - R5-3
     - medium
     - With fewer cells the SLVT share rises toward the 25% cap.
     - SLVT is recorded by unit, the repair stops a stage that passes a
       quarter of the placed cells, and SLVT stays barred from the global
       route on, as in 1.0.
     - The SLVT share check of both levels on the 1.1 layout and the count by
       unit in the run record.
   * - R5-4
     - medium
     - Removing the inverters of copy paths would make bare flop-to-flop
       paths that each need a hold buffer.
     - Hold changed first. Synthesis was tried with each relevant setting,
       and none absorbs the logic-only inverters, for want of smaller
       inverting cells. The script is unchanged, and copy paths keep their
       inverters.
     - Run record "Flop inverters in synthesis".
   * - R5-5
     - low
     - A sequence FIFO of 16 cannot hold the credit threshold at the skew
       limit.
     - The sequence FIFO stays at 24 entries.
     - The locked skew and rate-error runs.

Review of the release 1.1 sharing
---------------------------------

Release 1.1 lets the descrambler and the tracker use the spare cycle of the
rate rule. The descrambler squares I in the cycle that accepts an RE and Q in
the next on one squarer, adds the two squares as soon as Q is squared, and
descrambles the real part of :math:`d` in the first of the RE's two cycles
and the imaginary part in the second. The tracker forms setting times noise on
one 16 x 8 multiplier, one noise byte per cycle. One reader who had no part in
the changes worked the cases below against the RTL and checked them in the
simulator.

At the fastest legal rate, with RE k accepted in cycle 0, the descrambler's
shared stage runs as follows. Stage 1 holds RE k through cycles 1 and 2,
because ``accept`` is low in cycle 1 whatever the input does.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``accept``
     - ``s1_valid``
     - ``s2_valid``
     - Squarer input
     - Sum of the partials
     - ``d_part``
   * - 0
     - 1 (RE k)
     - 0
     - 1
     - I of ``re_data``
     - Q of RE k-1
     - imaginary part of RE k-1
   * - 1
     - 0
     - 1
     - 0
     - Q of ``s1_im``
     - I of RE k, into ``s2_square_re``
     - real part of RE k, into ``s2_d_re``
   * - 2
     - 1 (RE k+1)
     - 0
     - 1
     - I of RE k+1
     - Q of RE k, added into ``s3_power``
     - imaginary part of RE k, into ``s3_d_im``
   * - 3
     - 0
     - 1
     - 0
     - Q of RE k+1
     - I of RE k+1
     - real part of RE k+1

``s3_power`` and ``s3_d_im`` of RE k are loaded at the end of cycle 2, where
release 1.0 loaded its two squares and ``s3_d_im``, so the pairs leave in the
same cycles as before. With a gap of three cycles, cycle 2 has neither
``accept`` nor ``s1_valid``, so the partial registers keep Q of RE k and the
sum still gives its square.

In the tracker a product register is refreshed every second cycle, so the
multiplicand read by a term in cycle X comes from the setting and noise of
cycles X-3 and X-2. Release 1.0 read both from cycle X-2. The first term that
reads the product after a change is a start term.

.. list-table::
   :header-rows: 1

   * - Change
     - New value from
     - Multiplicand fresh from
     - Earliest term read
     - Margin
     - Margin in 1.0
   * - setting, trigger in cycle T
     - T+1
     - T+4
     - T+11
     - 7 cycles
     - 8 cycles
   * - noise, noise step begun in cycle N
     - N+5
     - N+8
     - N+12
     - 4 cycles
     - 5 cycles

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6-1
     - low
     - The shared squarer and the descrambling of the imaginary part need an
       RE to stay in stage 1 for two cycles, which holds only because
       ``re_taken`` keeps ``accept`` low in the cycle after an accept. No check
       named that dependence. A copy whose ``re_legal`` drops ``~re_taken``
       takes the RE above the rate in ``test=re_errors``. It descrambles the
       earlier RE's imaginary part from the new RE's stage 1, and never
       squares the new RE's I, whose power becomes the sum of the two Q
       squares. The testbench then reports only the symptoms at the H words
       and the status.
     - Assertion ``accept_spaced`` in the descrambler (``accept`` never high
       together with ``s1_valid``). On that copy it fires at antennas 1 and 3
       in ``test=re_errors`` with seed 7.
     - Every testbench run, and run ``test=re_errors`` with the one RE above
       the legal rate.
   * - R6-2
     - medium
     - The locked testbench never resets the partition while an RE is in the
       descrambler's first two stages (0 of the 175,807 REs of the twelve
       configurations), never starts a symbol in the cycle after an accept,
       and so never accepts a symbol's first RE two cycles after the last RE
       of the one before. It never raises ``abandon`` with an RE in flight
       either. A fault of the sharing in these cases would pass sign-off.
     - None in release 1.1, since the testbench is locked. The cases were
       compared with release 1.0 in a differential run of the two
       descramblers on random input (below), with no difference. They should
       enter the testbench at its next release.
     - Not by the locked testbench. The differential run is not part of the
       project.
   * - R6-3
     - low
     - The specification gives the seven cycles after which a start term
       reads the product, but not the bound that they must exceed. A product
       can be three cycles old, so a term read sooner than three cycles after
       the first cycle of a new setting or noise would mix old and new bytes.
     - The Kootenay-CE specification, section Throughput, should state the
       three-cycle age next to the seven cycles.
     - Assertion ``product_fresh`` at every term.
   * - R6-4
     - low
     - The Kootenay-CE verification document names ``fifo_room`` and
       ``window_kept`` as assertions of every run (section Not covered), but
       not ``product_fresh`` or ``accept_spaced``. A reader cannot tell from it
       that the sharing is checked in every run.
     - Name both assertions there with the window units' ones.
     - Document review.

No fault was found in the following cases, each worked cycle by cycle:
the fastest legal rate and a gap of three cycles as above, an RE above the
rate in the cycle after a taken RE (``accept`` stays low, the shared stage
takes Q from stage 1 as scheduled, and ``abandon`` follows at the next
start), a symbol start in the first or the second cycle of an RE (the
descrambling in cycle 2 uses only stage 1 values captured in cycle 0, and a
first RE in cycle 2 takes the squarer while the sum tree serves the previous
RE's Q), the next symbol's first RE two cycles after the last one, and a
reset in either cycle of an RE (every valid bit is cleared at that edge and
nothing is accepted before the next start). For the tracker, the first
symbol after a reset runs on a noise of 0, for which ``m1_zero`` forces every
term to 0 whatever the multiplicand. An abandoned symbol leaves the noise as
it is, so only the setting changes at the next trigger, with the margin of
the table. A change of regularization between symbols is the setting row of
the table. In shift mode every clock gate passes, so in an RTL simulation
stage 1 would reload in cycle 1. The flops shift in that mode and nothing
functional is expected from them, and release 1.0 already relies on closed
gates in the same way for the pair halves. The tracker's phase bit runs free
and either phase order gives the same product, so scan cannot upset it.

The following were run on the changed RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - All twelve testbench configurations of the partition in the
       simulator, with a probe in every descrambler and tracker
     - All pass. 175,807 REs, never two accepts in consecutive cycles, and
       each RE's power and :math:`d` equal to the release 1.0 formulas. Gaps
       of 2 and 3 cycles were seen 155,423 and 16,956 times, and 4 REs above
       the rate, each followed by an abandon. Of 131,920 term reads, none
       came sooner than 10 cycles after a new setting or 7 after a new noise,
       375 of them within 40 cycles of a change of the setting's value at a
       non-zero noise.
   * - Release 1.0 and 1.1 descramblers side by side on random input, every
       output compared each cycle, four runs of 400,000 cycles
     - No difference in 198,052 pairs. The runs held 3,346 resets with an RE
       in stage 1 or 2, 6,424 symbol starts in the cycle after an accept, 54
       first REs two cycles after the previous symbol's last, and 14,989
       abandons with an RE in flight.
   * - The same with ``scan_en`` high in 5% of cycles
     - Differences, as expected from the shift-mode case above.
   * - ``accept_spaced`` on the copy of R6-1, and ``product_fresh`` on a copy
       whose products are refreshed in two cycles of sixteen
     - Both fire (``product_fresh`` 48 times in ``test=cases`` with seed 2).
   * - The sign-off command's function checks on the partition (design,
       bench, mutants), with ``accept_spaced`` in place
     - All pass, the testbench's 15 items and 30 of 30 mutants caught. The
       lock comparison was not applicable in this working copy.
   * - Synthesis of the partition
     - 43,616 cells and an estimated miss of 13 ps, as recorded for the
       change. The descrambler's worst endpoint is ``square_part`` at
       -75.5 ps by the timing of the unit alone. The layout was not run for
       this review.

Release 1.2 plan
----------------

Release 1.2 cuts the power of release 1.1 at unchanged function: each SRAM's
clock goes through a gate of its own, and register banks that load in at most
half of the workload's cycles get gates too. Its plan was reviewed before any
change, and four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - high
     - The tree stage takes every SRAM clock pin off its net before the tree
       is built and drives it from a new copy of the nearest ungated leaf
       buffer. With gates in the RTL, each SRAM would then be clocked from
       that buffer, its gate would drive nothing, and the workload would
       charge 23.8 mW of SRAM clock pins again, with no check failing.
     - The tree stage takes the gate's clock input off the tree instead,
       and after the tree connects it to the net that feeds the nearest
       ungated leaf and places the gate beside the SRAM's clock pin. It stops
       when an SRAM clock pin is not driven by a clock gate. The floorplan
       check fails when an SRAM clock pin is driven by anything but a clock
       gate of its own, and now runs on the routed layout as well. It failed
       on the 1.1 layout (0 of 8 pins gated) at both stages.
     - Own checks ``ce_antenna-check-floorplan`` and
       ``ce_antenna-check-final``, and the clock census of the 1.2 layout:
       each SRAM's clock pin sees an edge in 5.25% of the workload's cycles,
       its accesses, and its Liberty power fell from 24.86 to 2.31 mW.
   * - R7-2
     - high
     - The project's gate wrapper uses the kit's ICGx1. Into the SRAM's
       25 fF pin it gives about 330 ps of slew at SS, past the sign-off limit
       and the SRAM view's last slew point, and a later SRAM clock at FF.
     - The SRAMs get a wrapper of their own, ``ce_sram_clock_gate``, with the
       kit's ICGx5p33DC.
     - Sign-off ``clocks`` and ``slack``, and the clock census: 57 to 58 ps
       of slew at the SRAM pins at SS and 25 to 26 ps at FF, every SRAM input
       meeting hold by 13.0 ps or more at FF (14.4 ps in 1.1).
   * - R7-3
     - medium
     - A spine target of no more than 5.67 mW is already missed by 1.1's own
       spine (235.296 - 4 x 57.4053 = 5.675 mW).
     - The binding targets are the partition (36.0 mW) and the top
       (150 mW), held as goals at sign-off. The spine's figure is reported
       beside 1.1's, and its registers are gated by the same rule as the
       partition's.
     - README power table.
   * - R7-4
     - low
     - The interface left a read unspecified only when a write hits the bank
       being read, but each group's banks share one address, so a request
       during any write of the group returns another word (index 5 during the
       write of pair 8 returns pair 9 for ports 1000 and 1001).
     - The partition's interface states that a request while the partition
       writes an estimate returns an unspecified word, and why the spine
       never sends one.
     - Document change (Partition interface, RE and request cases).

Release 1.3 plan
----------------

Release 1.3 fixes the status of a symbol that an RE above the legal rate
abandons in its last cycles, as a functional ECO on the routed top of release
1.2, with the partition unchanged. The plan was reviewed before any change,
cycle by cycle from ``fft_sym_start`` at the top's pin in cycle 0, and five
faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R8-1
     - high
     - The fault was seen for fast REs up to five cycles before the start,
       but only the partition's pin cycles 2 to 4 lie between the readout's
       close and the partition's blanking in cycle 5. If the latency from an
       RE at the pin to bit 1 were 7 cycles, an RE 1 or 2 cycles before the
       start would flag only after the blanking, and no readout window could
       recover it. Runs at ``+fast_from_end`` 0 to 2 cannot tell the cases
       apart.
     - The latency was measured on the routed netlists of 1.2: 5 cycles for
       every arrival from -6 to -1, with bit 1 low from cycle 5. Every flag
       of the closing symbol reaches ``flags_q`` by cycle 5, so the readout
       closes each start's status in cycle 5 and the spine needs no RE
       count of its own. The interface gives the outcome of every arrival
       cycle.
     - ``make status-latency`` on both netlists, and the extra bench's
       ``arrival`` run (fails on 1.2 at t = -5 to -1, passes on the ECO).
   * - R8-2
     - high
     - The readout's gated banks keep the enables of their 1.2 load
       conditions. An ECO that copies only the cones of registers' D pins
       keeps an old enable, and a new flop put under the nearest gate gets
       no edge after a start without requests. Shift mode hides both, since
       every gate is open there.
     - The compare takes every clock gate's enable as a compare point, like
       a register's input. The patch changes no enable, and the new
       registers are on the free clock, so the ECO clocks them only from
       leaves with no gate above them. A first ECO run that took the
       nearest leaf put 11 of them behind a fan-out gate, and equivalence
       with the patched netlist failed on exactly those registers.
     - Sign-off ``equiv`` of the ECO's netlist against the patched
       synthesis, ``gatesim`` and the extra bench on the ECO's netlist.
   * - R8-3
     - medium
     - A second start inside the first one's window (S1 in cycle 0 abandons
       symbol A with a late flag, S2 in cycle 1 abandons symbol B) would,
       with one closing register, put A's flag into B's status or lose it.
     - Each start has its own stage of the closing pipeline and its status
       is formed from its own symbol, in the fifth cycle after it. The
       interface gives the outcome of a second start 1 to 4 cycles after
       the first.
     - Extra-bench run ``second_start`` with a second start 1, 2, 3, 4 and
       20 cycles after the first, the ring's status polled in every ring
       cycle.
   * - R8-4
     - medium
     - The routed 1.2 database is filled, so the new cells cannot be
       legalized with every cell locked, and with all fillers removed the
       frozen placement check and ``cells_removed`` would count every
       filler, under names that no except list can give in advance.
     - The ECO removes the fillers only in a region around the changed
       registers, grown until its fillers give four times the new cells'
       area (10.2 by 20.2 um, 761 fillers), and refills the gaps. The
       sign-off command's frozen check and its cell figures leave fillers
       out, so the except list names no filler pattern, which the command
       would reject as matching no change.
     - Sign-off ``frozen``: 41 removed cells and 27 new clock sinks, all
       listed, and ``cells_added``, ``cells_removed`` within the plan's
       bounds.
   * - R8-5
     - medium
     - The readout's capture registers sit beside the east channel, where
       the ring node's ``ring_clk`` flops sit too, so the nearest chain for a
       new flop can be a ``ring_clk`` chain, and the shift path between the
       trees is not timed.
     - Each new flop is stitched between two flops of one free ``clk`` leaf
       whose scan path runs directly, at most four new flops a leaf. The
       floorplan check reports each chain's clock and fails on a flop of
       another clock; it failed on a copy of the 1.2 layout with one flop
       moved to the ``ring_clk`` tree.
     - Own checks ``eco-check-final`` (verdict ``scan_domains``) and
       ``eco-scan-shift``.

Release 1.4 plan
----------------

Release 1.4 lays both levels out again with the status fix of release 1.3 in
the RTL and with spare cells, and qualifies a metal-only ECO flow by a
rehearsal at each level. The plan was reviewed before the layout run, and
five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R9-1
     - high
     - The plan kept spares out of the channels between the partition rows,
       but the top's channel holds the LLR pipeline and the ring ports'
       cells. Their nearest spares would stand in the spine or the bands,
       about 100 um away, so the spare check would fail on the intact top
       and a fix there would need new base layers.
     - Each area of rows gets its own grid, so the channel holds one row of
       14 groups along its length, as the bands do.
     - Spare check on the 1.4 top (every row site within 13.3 um of every
       kind).
   * - R9-2
     - high
     - A rehearsal that moves a register onto a spare flop and leaves the
       register dead with its inputs tied breaks equivalence against the
       base netlist (the register is paired by name and its next state is
       then a constant, as in the first ECO run of 1.3), loses a clock-tree
       sink if its clock is tied, and leaves a functional flop outside every
       chain.
     - The rehearsal clones instead. The spare flop gets its own copy of the
       register's next-state cone from spares and takes over part of its
       loads, while the register stays live, clocked and in its chain. A
       dead flop of a real fix keeps its clock pin and chain place, or is
       named under except.
     - Sign-off ``equiv`` and ``frozen`` of both rehearsal configurations,
       and scan shift on each rehearsal.
   * - R9-3
     - high
     - The plain incremental route moves neighbouring nets and clock trunks
       (1.3 destroyed the wires of 254 nets and sign-off counted 300 as
       rerouted), so a ``layers`` hold above the change fails wherever a
       trunk moves, and a ``nets_rerouted`` goal counted from the changed
       nets alone is exceeded.
     - The changed nets are routed in a scratch session read from the DEF,
       with every other net held as special wiring, and their wiring is
       spliced into the patched DEF. The goal counts the changed nets of
       that method.
     - Sign-off ``frozen`` (``base_layers``, ``layers``) and the
       ``nets_rerouted`` goal of both rehearsals.
   * - R9-4
     - medium
     - Spare scan flops placed after global placement would be taken by the
       scan stitch and by the restitch after the tree, whose exclusion list
       was empty at both levels. With SE tied low, each chain holding a
       spare would shift its tied D from that point on.
     - Both levels exclude ``spare_*`` from stitch and restitch. The scan
       checks count spare flops apart and fail when one is on a chain. The
       metal-only flow stitches a spare flop it uses, SE included.
     - Scan shift and the floorplan check of the 1.4 base (60 and 82 spare
       flops apart, none on a chain), both seen to fail with a spare on a
       chain.
   * - R9-5
     - medium
     - A spare area fixed as a share of the cells and the 20 um grid
       disagree. At the top the grid needs several times the share, and in
       the partition a 2% share puts groups 10 to 12 um apart, so removing
       one group leaves every site in reach and the check cannot be seen to
       fail on the planned bad input.
     - The grid pitch is the rule and the area follows from it (1.2% of the
       partition's standard cells, 7.7% of the top's thin logic). The check
       is qualified by removing a whole column of groups.
     - Spare check, and ``make spare-check-negative`` on a DEF of each
       level with a column removed (reach 21.4 um in the partition and
       23.3 um at the top, against 15 um).

Two points of the 1.3 review are closed here as well. The closing rule
after a completed symbol, which no run sent, is the extra bench's run
``late_extra``: an extra RE in each of the six cycles before the next start,
against the status model. It passes on the merged RTL and fails on the
readout of 1.2 at t = -5. The fillers of a rehearsal are held by sign-off's
``base_layers``, which compares fill as well as cells.

A spare gate is marked dont_touch so that repair and legalization leave it
alone, and such a cell refuses new pin connections. The metal-only flow
clears the flag on each spare that it uses before rewiring it. A spare flop
is left free, because a dont_touch flop stops the tree builder from moving
its clock pin to a leaf.

Release 1.5 plan
----------------

Release 1.5 times the core reset's assertion into the interface registers
and meets it on the routed top of release 1.4 with a metal-only change. The
plan was reviewed before the change was written, and five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R10-1
     - high
     - The first plan said that a fall later than 226 ps before edge k
       counts at the next edge. The synchronizer clears at once and the
       output registers reset synchronously, so in RTL and zero-delay runs a
       fall 100 ps before k is taken at k, and at FF any fall more than about
       80 ps before k is. A bench written from that sentence fails on the
       RTL. Near the edge the three outputs can also split across k and k+1.
     - A fall at least a quarter period before k is taken at k. A later fall
       is taken at k or k+1 by each output on its own, and cycle k's values
       are not specified. The bench checks the defined cases only.
     - The interface's reset table, and the extra bench's runs
       ``core_reset`` and ``ring_reset`` on the RTL and with delays at SS and
       FF at both levels (``make meco-reset-bench-delays``).
   * - R10-2
     - high
     - The metal-only flow knew register operations only. The
       synchronizer's output is the bypass AO22, not a register, a rebuilt
       cone stops at buffers and shared nets, and changed nets routed on M2
       and M3 only, too slow for the 132 um from the synchronizer to
       ``hword_valid``'s register.
     - A net split: named loads move to a new branch of buffer and inverter
       spares from a named pin, with repeaters at most 60 um apart and route
       layers chosen from the branch's reach, up to M7. It was rehearsed on
       its own first, and the frozen layers were set from the layers that
       the fix used (M1 to M6).
     - The split rehearsal, the split check and ``make
       meco-split-negative``, and sign-off ``frozen`` of the reset
       configuration.
   * - R10-3
     - medium
     - Segments that end at the clear pin and start again at the
       synchronizer's output leave out the flop's clear arc, its inverter
       and the bypass AO22, and a clear arc picked from the table at one
       slew can be low. A bound from stage 2's QN makes that pin a
       startpoint and cuts the release edge's setup and hold checks.
     - Both timers carry a path through the clear arc once
       ``sta_preset_clear_arcs_enabled`` is set, so each compare point has
       one bound from its reset pin, and the clear arc is timed at the
       layout's slew and load with the 5% derate.
     - Sign-off timing of the reset configuration, ``make
       meco-reset-reset-path``, and the derivation in the specification.
   * - R10-4
     - medium
     - The failing record of 1.4 ran on the first 1.4 top, which still had
       the readout of 1.2, so "fails on 1.4, passes on the fix" could not be
       shown from it.
     - The cycle-1 runs with delays and the new bounds ran on the released
       1.4 top first.
     - The bounds on 1.4 (run 23, -54.9 ps), ``make reset-path`` on 1.4,
       and the bench with delays on 1.4.
   * - R10-5
     - medium
     - ``ring_rst_n`` kept 4 ns to the clear pins, and nothing bounded the
       ring synchronizer to ``ring_out_valid``'s register.
     - One bound from ``ring_rst_n`` to that register against a quarter
       ``ring_clk`` period, in the functional mode only. It passes on 1.4,
       so it is not listed as failing there.
     - Sign-off timing of the reset configuration, and the run
       ``ring_reset`` with delays.

The three output registers run on the ungated ``clk``, so no clock gate's
enable is a compare point. The derivation takes the early-derated clock
arrival and the 30 ps setup uncertainty. The bounds are in the functional
mode only, because in the shift mode the bypass lets ``rst_n`` reach every
core register. The branch starts after the bypass AO22, so that the shift
mode drives it too, and equivalence, which holds ``scan_mode`` at 0, sees a
branch of the same logical reset.

Full-rate derivative plan
-------------------------

The full-rate derivative builds two solvers in each partition, one per CDM
group, and takes one RE a cycle on every stream, beside release 1.5 as a
product of its own (Kootenay-CE full-rate derivative specification). Its plan
was reviewed before the RTL was written, and four faults were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11-1
     - high
     - The first plan put the derivative's logic behind parameters in
       shared files (the descrambler and the solver). Synthesis names cells
       and generate blocks by the text that it reads, so an edit gives new
       1.5 netlists even at equal logic, new partition views and a new 1.4
       top. Release 1.5's metal-only fix names the base's numbered pins
       (``u_readout._4596_/B`` and two more), holds V6 to M9 and allows 12
       rerouted nets, so it would no longer apply.
     - No shared file changes. The derivative has units of its own where it
       differs (``ce_antenna_fr``, ``ce_descramble_fr``, ``ce_readout_fr``,
       ``kootenay_ce_fr``) and uses the others as they are, and release
       1.5's synthesis reads only its own file list.
     - Run 26: 1.5's synthesis netlists and final DEFs of both levels,
       rebuilt with the derivative's flow in the tree, are byte-equal to
       those of release 1.5's release build (run 25).
   * - R11-2
     - medium
     - The plan kept 1.5's tail budget of 120 cycles, so 3,276 + 24 + 120 =
       3,420 cycles against the goal of 3,400.
     - The derivative's tail budget is at most 100 cycles, derived in the
       derivative's specification from the end burst on two solvers.
     - The derivative's workload at one RE a cycle with the streams 24 REs
       apart: ``FIGURE symbol_cycles 3366``.
   * - R11-3
     - medium
     - The status model drops and flags any RE in the cycle after a taken
       RE and stops at a start less than 6,800 cycles after a symbol's
       first RE, so full-rate cases built from it would expect missing REs
       and flags on every antenna, and symbols back to back at full rate
       could not be generated.
     - The status model takes a rate. At ``full`` no RE is dropped or
       flagged for its timing and the completion limit is 3,400 cycles; the
       default ``half`` leaves every 1.5 case unchanged.
     - ``gen_cases.py --extra --check`` (1.5's cases unchanged, byte for
       byte) and the derivative's extra bench (``arrival``,
       ``second_start``, ``back_to_back``).
   * - R11-4
     - medium
     - The plan asked for placement within about 5% of the period, but the
       only two-solver placement (the first layout) missed by 102.9 ps at
       SS against 36.0 ps for one solver, and the plan named no cause.
     - That placement was rebuilt and its paths read: all five failing
       endpoints lie in the Newton step of the second solver's reciprocal,
       where a full adder of size 1 drove a 4.5 fF net, before any repair.
       The derivative's placement has no such path. The top's request
       compare, which the longer spine pushed 78 ps short, moved one cycle
       later in the derivative's own readout.
     - Runs 26 and 27: placement of both levels, with the worst paths in
       their records.

Release 1.6
-----------

The readout was read again against the interface's rule that ``hword_ready``
falls in the cycle after a sampled start, and the bench with delays against
the reason it gives for excusing violations near a reset edge. Two faults
were found.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12-1
     - medium
     - A symbol that completes on the edge that samples the next
       ``fft_sym_start`` keeps ``hword_ready`` low, but the readout counted
       it in status bits 15 to 8, sent a completion status and left the
       start nothing to close. The count then ran one ahead of the rises of
       ``hword_ready``, at both tops.
     - The completion gives way to a start on the same edge, in both
       readouts. The interface's table of requests that meet has a row for
       the tie.
     - Extra-bench run ``completion_tie`` at both tops, which failed at R-1
       on the readout of release 1.5 and passes now; runs 30 and 31.
   * - R12-2
     - medium
     - The bench with delays dropped every violation of every register in
       the two periods after any edge of either reset pin. A setup or hold
       violation that a register takes from a late release of stage 2, an
       ordinary ``clk`` path, could not fail a run, and an edge of
       ``ring_rst_n`` hid the core domain's violations for 8 ns.
     - A violation near a reset edge is excused only at a register or clock
       gate of the pin's own domain that a fall reaches through the
       synchronizer's clear, or at the synchronizer's own flops after a
       release, and each excused line is printed with its register and
       edge.
     - ``make bench-delays-negative`` (a release 400 ps late fails
       ``core_reset``); run 29 on release 1.5's layouts and runs 30 and 31.
