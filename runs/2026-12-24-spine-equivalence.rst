Equivalence of the spine with release 1.1
=========================================

Run: ``make spine-equiv`` at commit fc818a8, whose RTL is that of release 1.2
(40c6812), against the RTL of release 1.1 (80d4c3d), which the target takes
from git into the build folder.

Release 1.2 put twelve clock gates into the spine, in front of banks whose RTL
enable loads in at most half the cycles: five in the fan-out (the four RE
counters and the symbol settings), one in the readout (the count of completed
symbols) and six in the ring node (the PRB count, the regularization, both
transfer registers, the status copy and the pending settings). The ring node
got a ``scan_en`` port for them, which the top passes on. The sequence
generator, the LLR pipe and the synchronizers did not change. The partition's
gating was compared cycle by cycle with its RTL before gating, as the record
"Layout of release 1.2" says under Register gating (run 13), but the spine's
was not, so we proved it here.

How it is proved
----------------

Each changed unit is synthesized alone from the 1.2 RTL with the project's
synthesis script and settings, and the whole spine with the partitions as
black boxes, as the top is always built. That netlist is the same, byte for
byte, as the one of ``make synth-kootenay_ce``. Each netlist is then proved
twice: against its own RTL, and against the RTL of release 1.1. The checker
does not take RTL as the design under test, so the first proof ties the
netlist to the 1.2 RTL and the second carries it over to 1.1.

Both proofs are in functional mode, with ``scan_en`` held at 0 and, at the
top, ``scan_mode`` too. Every clock gate of either release is taken as the
enable of its bank. The claim is that every start state of the 1.2 netlist
acts as some start state of the reference, and from then on every output
(and at the top every pin of the four partitions) agrees in every cycle, for
every input sequence. An x of the references must be matched for all its
values. The ring node of 1.1 has no ``scan_en``, so its reference gets that
input unread, held at 0 like the netlist's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops, 1.1 and 1.2
     - Clock gates as enables, 1.1 and 1.2
     - Points against 1.1 (outputs, partition pins)
     - Points against its own RTL
     - Time against 1.1 and own RTL
   * - ``ce_re_fanout``
     - 397 and 397
     - 9 and 14
     - 244 (217, 0)
     - 259
     - 0.8 and 1.0 s
   * - ``ce_readout``
     - 1,247 and 1,247
     - 6 and 7
     - 609 (591, 0)
     - 612
     - 1.0 and 1.1 s
   * - ``ce_ring_master``
     - 212 and 212
     - 0 and 6
     - 63 (63, 0)
     - 81
     - 0.8 and 0.9 s
   * - ``kootenay_ce``, partitions as black boxes
     - 2,354 and 2,354
     - 18 and 30
     - 1,170 (760, 356)
     - 1,206
     - 1.3 and 1.9 s

Beyond the outputs and partition pins, the points are the three pins of each
clock gate of the reference. The whole target takes 45 s, most of it in
synthesis. The make output ends as follows, each unit with a verdict and a
count line for both proofs (shown here for the proofs against 1.1).

.. code-block:: text

   ce_re_fanout: netlist of rtl/ against the RTL of release 1.1
   Verdict: EQUIVALENT (exit 0): ...
   proved: 244 of 244 points (217 outputs, 0 box pins), flip-flops 397 and 397, clock gates 9 and 14, 0.8 s
   ce_readout: netlist of rtl/ against the RTL of release 1.1
   Verdict: EQUIVALENT (exit 0): ...
   proved: 609 of 609 points (591 outputs, 0 box pins), flip-flops 1247 and 1247, clock gates 6 and 7, 1.0 s
   ce_ring_master: netlist of rtl/ against the RTL of release 1.1
   Verdict: EQUIVALENT (exit 0): ...
   proved: 63 of 63 points (63 outputs, 0 box pins), flip-flops 212 and 212, clock gates 0 and 6, 0.8 s
   kootenay_ce: netlist of rtl/ against the RTL of release 1.1
   Verdict: EQUIVALENT (exit 0): ...
   proved: 1170 of 1170 points (760 outputs, 356 box pins), flip-flops 2354 and 2354, clock gates 18 and 30, 1.3 s
   PASS spine equivalence with release 1.1: 4 of 4 proved

The full verdict lines, with what each pass assumes, are kept with the tool
layer in ``tools/excerpts/2026-12-24-spine-equivalence.txt``.

Seen to fail
------------

We copied ``rtl/`` into the build folder, dropped ``in_sym_start`` from the
enable of the fan-out's RE counter gate (``u_count_gate``), and ran ``make
spine-equiv`` with ``SPINE_RTL`` naming that copy. The counter then keeps its count across a
symbol start without an RE, which the stream's complete flag shows. Both the
fan-out and the whole spine failed against 1.1 and passed against their own
RTL, the readout and the ring node passed, and make ended with exit code 2.

.. code-block:: text

   ce_re_fanout: netlist of build/scratch/bad/rtl/ against the RTL of release 1.1
   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: stream_complete[0] (index 0)
   kootenay_ce: netlist of build/scratch/bad/rtl/ against the RTL of release 1.1
   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: ring_out_data[4] (index 0)
   FAIL spine equivalence with release 1.1: 2 of 4 not proved

The fan-out's difference was found in 0.6 s. At the top it was found at the
ring, as status bit 4 (antenna 0's error flag), after 37 s. A second
copy, whose ring node's regularization gate had lost its reset term, failed
``make spine-equiv-ce_ring_master`` at ``settings_regularization[11]``. A
missing file in the RTL folder stops synthesis, an unknown 1.1 commit stops
the target before it, and a report with one point left open, or a log without
a verdict line on exit code 0, fails the proof. The last two were tried with a
stand-in for the checker.

Unproved
--------

- The registers are matched by the proof, not paired one to one. In the
  paired form the checker takes each clock gate for a register, leaves the
  gates that 1.2 added without a partner (exactly the 5, 1 and 6 new gates of
  the units) and ends without an answer. It also ends so against the
  netlist's own RTL, where both sides have the same gates. The flip-flop
  counts agree in every unit, so no register came or went, but a register
  whose value reaches no output or partition pin is not judged.
- Scan is not compared. Both proofs hold ``scan_en`` and ``scan_mode`` at 0,
  and the scan chains are stitched only in the layout. Scan shift is left to
  the scan simulation of the final netlists.
- The ring node and the top have two clocks, and there the proofs do not look
  for glitches on clocks and resets nor judge the crossings. Those are left to
  the crossing check of sign-off, which passed on release 1.2. The gate cell
  itself is taken to act as an enable, as its library view describes.
- The partitions are black boxes here, compared at their pins. Their gating
  rests on the cycle-by-cycle comparison of the record "Layout of release 1.2"
  and on the partition's own netlist proof.
- The units alone are synthesized with clocks only, for these proofs. The
  layout netlists of release 1.2 were not proved against 1.1 in this run.
