Readout fix: release 1.6 and the derivative's top
=================================================

Runs 30 and 31: the readout fix of commit 9b82e0b laid out at both tops,
release 1.6's ``kootenay_ce`` (run 30, layout of commit 195f356) and the
derivative's ``kootenay_ce_fr`` (run 31), each signed off with ``signoff run
--record`` beside its partition, and the project's own checks run on both.
Every layout ran at 4 threads.

Cause and fix
-------------

The interface lowers ``hword_ready`` in the cycle after a sampled
``fft_sym_start``, so a completion on the edge that samples the next start
can never raise it. The readout's ``complete_now`` did not look at the
start, so in that tie it still opened the gate of the completed count,
cleared ``collecting`` and sent a completion status: the count in status
bits 15 to 8 was one higher than the rises of ``hword_ready``. Both
readouts now take ``!fft_sym_start`` into ``complete_now``. The start then
closes the symbol as one processed in full (``abandon`` with no stream
missing), with the old count and no flag, as a start one cycle earlier
does.

The new extra-bench run ``completion_tie`` finds R, the first cycle of
``hword_ready`` high, on a reference symbol of 1, 2 and 3 PRBs, and sends
the same symbol again with the next start in cycles R-4 to R+1. On the
readout of release 1.5 it fails at R-1 for every P::

   ERROR: ...kootenay_ce_extra_tb.sv:147: cycle 3825: P = 1, next start in cycle R-1, after the start: status 0501, expected flags 01 and count 4
   BENCH FAIL: 3 errors

and passes on the mended readout at seeds 20 to 25, at both tops (the
derivative's bench adds a sweep at one RE a cycle, which failed the same
way). The term puts the south pin ``fft_sym_start`` on the paths to the
count's clock gate, ``collecting`` and the status registers, beside the
path to ``hword_ready`` that it already had.

Release 1.6's top (run 30)
--------------------------

The top is laid out again from the RTL with release 1.4's floorplan, tree
settings and spares, and its functional constraints now hold the reset
assertion's bounds with the arrivals of release 1.4's tree. The partition is
not touched: its final DEF is byte-equal to release 1.5's.

.. list-table:: Top, WNS at SS by stage (ps)
   :header-rows: 1

   * - Stage
     - Release 1.5's base (run 22)
     - Release 1.6 (run 30)
   * - global placement
     - +29.4
     - -76.6
   * - placement (port buffers and electrical repair)
     - -3.4
     - -119.8
   * - clock tree and repair
     - -53.0
     - -49.1
   * - global route (overflow 0)
     - +36.0
     - +34.3
   * - final (0 router violations)
     - +45.5, hold +8.9
     - +39.1, hold +12.0

At global placement the five worst paths are the readout's request compare,
from ``hreq_index`` at the north ports through ten levels to
``request_valid`` and ``served_pipe[1]`` (-76.6 ps, 382.9 ps in cells).
Release 1.5's base had none of them among its ten worst (all above +29.4
ps). The readout was synthesized anew and its compare came out deeper; no
path through the new term of ``fft_sym_start`` is among the ten worst. The
repair behind the clock tree closed them, so the gate of 5% was judged
after the tree, not at global placement, as it was for the derivative's
partition.

::

   SIGNOFF PASS ce_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kootenay_ce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Release 1.6's top against release 1.5's fixed top
   :header-rows: 1

   * - Figure
     - 1.5 (runs 24, 25)
     - 1.6 (run 30)
   * - setup at SS, functional mode with the reset bounds
     - +30.3 ps
     - +37.4 ps
   * - hold at FF
     - +8.0 ps
     - +9.9 ps
   * - reset assertion, ``make reset-path``: ``hword_valid``, ``hword_ready``, ``llr_out_valid``, ``ring_out_valid``
     - +59.9, +178.7, +154.5, +666.8 ps
     - +172.9, +220.3, +218.8, +842.5 ps
   * - flat timing: setup, hold, least late and early margins
     - +14.5, +10.0, 101.4, 23.6 ps
     - +14.5, +10.6, 113.2, 16.9 ps
   * - port clocks, flat, nearest the 30 ps limit
     - 10.8 ps
     - 15.5 ps
   * - clock skew, port skew
     - 18.9, 9.1 ps
     - 19.5, 12.2 ps
   * - power on the workload, spine
     - 139.18 mW, 6.10 mW
     - 139.15 mW, 6.07 mW
   * - static IR drop
     - 0.779%
     - 0.735%
   * - synthesized cells, placed cells
     - 6,178, 12,334
     - 6,172, 12,367
   * - lines, branches covered
     - 97.3%, 94.0%
     - 97.3%, 93.8%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (the same five survivors)

The least early port margin falls from 23.6 to 16.9 ps (``re_valid`` of the
south-west partition) and the flat port clock spread rises from 10.8 to
15.5 ps, both within their limits: the tree and the hold repair are new.
The own checks all pass: SLVT share, floorplan and routed layout, scan shift
through 36 chains, spares and their negative run, reset from unknown state,
flat timing, port clocks, the reset path, and the extra bench with delays,
56 runs at SS and FF at both levels (``completion_tie`` among them, 18,774
cycles) with 8 excused lines, all at a fall of ``rst_n`` in ``core_reset``
at the top at SS. The bench's bad input, a synchronizer 400 ps late from
its clock, fails ``core_reset`` with 24 violations after the release. The
lines are in ``runs/excerpts/2026-12-25-release-1.6-layout.txt``.

The derivative's top (run 31)
-----------------------------

The derivative's top was laid out again from the mended ``ce_readout_fr``
beside its unchanged partition, whose sign-off was run again with its rows
(unchanged figures: setup +23.0 ps, hold +5.2 ps, 42.90 mW).

.. list-table:: Derivative's top, WNS at SS by stage (ps)
   :header-rows: 1

   * - Stage
     - Run 27
     - Run 31
   * - global placement
     - +6.7
     - +0.7
   * - placement (port buffers and electrical repair)
     - -36.1
     - -26.1
   * - clock tree and repair
     - -90.5
     - -80.0
   * - global route (overflow 0)
     - +14.2
     - +18.4
   * - final (0 router violations)
     - +29.9, hold +5.1
     - +54.9, hold +9.1

::

   SIGNOFF PASS ce_antenna_fr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kootenay_ce_fr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Derivative's top against its freeze run
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 31
   * - setup at SS, hold at FF (sign-off)
     - +21.3, +5.7 ps
     - +41.8, +7.2 ps
   * - reset assertion (``make fr-reset-path``), least
     - +149.4 ps
     - +170.4 ps (``llr_out_valid``)
   * - flat timing: setup, hold, least late and early margins
     - +5.8, +5.7, 99.1, 10.3 ps
     - +16.4, +5.7, 114.4, 6.8 ps
   * - port clocks, flat, nearest the 30 ps limit
     - 28.2 ps
     - 29.2 ps
   * - clock skew, port skew
     - see run 27
     - 28.7, 12.3 ps
   * - power on the workload, IR drop
     - 178.0 mW, 0.95%
     - 178.17 mW, 0.950%
   * - synthesized cells
     - 6,182
     - 6,194
   * - lines, branches covered
     - 97.2%, 94.5%
     - 97.2%, 94.3%
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (survivors 6, 97, 98 and 103, as before)

The new top is better in setup and hold, but the least early port margin
falls from 10.3 to 6.8 ps (``hreq_valid`` of the north-east partition) and
the flat port clocks come within 0.8 ps of their 30 ps limit. Both are
within their limits and stay open items. The own checks pass: SLVT share,
floorplan and routed layout, scan shift, spares, reset from unknown state,
flat timing, port clocks and the reset path.

The extra bench with delays ran on the new derivative layout for the runs
that the fix and the corrected reset filter concern: ``completion_tie``
(23,756 cycles), ``after_re_reset``, ``core_reset`` and ``ring_reset``, at
SS and FF at both levels. All 16 pass, with 6 excused lines, all in the
two cycles after a fall of ``rst_n`` at the top at SS (``holds_settings``
of the ring node's core side, and clock gates of ``u_re_fanout``). The
derivative's whole set of 56 runs was started too and stopped for time
after six had passed (``late_extra`` at SS at both levels and
``back_to_back`` at SS and FF at both levels, 1,100 to 3,100 s each on a
loaded machine), so the other runs of that set did not run with delays on
this layout here; the whole set ran on it later, in run 33 (`Bench with
delays on the derivative's current layout <2026-12-25-fr-bench-delays.rst>`_).

The freeze layout of run 28, rebuilt from 1cea514 and judged by the
corrected check, passes its reset runs (``after_re_reset``, ``core_reset``
and ``ring_reset``, 12 runs). Its 20 excused lines are the 12 and 8 that
the freeze run dropped in ``after_re_reset`` and ``core_reset`` at the top
at SS, all at a fall of ``rst_n``, at the readout's and the fan-out's clock
gates and ``served_pipe[4]``. The lines are in
``runs/excerpts/2026-12-25-readout-fix-fr.txt``.
