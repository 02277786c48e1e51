Merge of the status fix for release 1.4
=======================================

Release 1.3 fixed the status of a symbol start as a functional ECO: the
readout's closing pipeline and the extra bench's status runs were patches,
applied to a copy of the sources (record "Functional ECO of release 1.3").
For release 1.4 both patches are applied to ``rtl/ce_readout.v`` and
``tb/kootenay_ce_extra_tb.sv`` themselves. Each applied without offset or
fuzz, so the merged readout is the patched one line for line.

Equivalence with release 1.3
----------------------------

``make merge-equiv`` copies commit 5e9fc15 (tag v1.3) into
``build/merge/5e9fc15`` and builds its patched top there with its own
``make eco-synth``, so the check reads nothing of the ECO's files in this
tree. The merged top's synthesis (``make synth-kootenay_ce``) is then
compared with that netlist register by register, the partitions as black
boxes and scan held off, the same compare that the ECO used. The check
passes only if no register differs, none is new and none lost its partner.

To see it fail we gave it the top of release 1.2 as the reference, built
from the same copy with ``make synth-kootenay_ce``. It finds the ECO's
change again: the 8 registers that the closing pipeline feeds and its 27
new ones.

.. list-table::
   :header-rows: 1

   * - Reference netlist
     - Registers
     - Differ
     - New
     - Gone
     - Points compared
     - Result
   * - patched top of release 1.3 (``make eco-synth`` at 5e9fc15)
     - 2,411
     - 0
     - 0
     - 0
     - 5,976
     - pass
   * - top of release 1.2 (``make synth-kootenay_ce`` at 5e9fc15)
     - 2,384
     - 8
     - 27
     - 0
     - 5,922
     - fail, as it must

.. code-block:: text

   eco_compare: 0 registers differ, 0 new registers cut, 5976 points compared
   PASS register equivalence: 0 differ, 0 new and 0 gone of 2411 registers against build/merge/5e9fc15/build/eco/kootenay_ce/synth.v

   eco_compare: 8 registers differ, 27 new registers cut, 5922 points compared
   FAIL register equivalence: 8 differ, 27 new and 0 gone of 2384 registers against build/merge/5e9fc15/build/kootenay_ce/synth.v

The registers that differ are ``last_error[3:0]``, ``last_incomplete``,
``last_dropped``, ``skipped`` and ``changed_q`` of the readout, as in the
ECO's compare. The merged synthesis is also byte for byte the netlist of
release 1.3's patched top (6,182 cells, 2,381 flops), since sources, script
and settings are the same. With the two netlists swapped, so that the 27
registers have no partner, the compare ends without an answer, which the
check also takes as a failure. The verdict lines are kept with the tool
notes.

The closing rule after a completed symbol
-----------------------------------------

Before the freeze we added ``test=late_extra`` to the extra bench. The
interface's closing rule also covers a completed symbol: an extra RE that
arrives up to the cycle before the next start must flag its antenna in the
status that the start leaves. No run had sent one in the last five cycles
before a start, where the readout of release 1.2 lost such flags. The
status model gives that outcome, and the generator writes the case. The run
passes on the merged RTL at every t, so no RTL change was needed:

.. code-block:: text

   t = -6 on antenna 0: status 0201 before the extra RE, 0211 after the start and 0301 after the next symbol, the model gives 0201, 0211 and 0301: pass
   t = -5 on antenna 1: status 0401 before the extra RE, 0421 after the start and 0501 after the next symbol, the model gives 0401, 0421 and 0501: pass
   t = -1 on antenna 1: status 0c01 before the extra RE, 0c21 after the start and 0d01 after the next symbol, the model gives 0c01, 0c21 and 0d01: pass

With the readout of release 1.2 in its place the run fails at t = -5, as
the model predicts for that readout. The sign-off command's coverage check,
which CI runs, fails the same way with the top's configuration narrowed to
this run on a design file that names 1.2's readout:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 73 s
         error run: run test=late_extra,seed=15 of kootenay_ce_extra_tb does not pass: ... cycle 5445:
         t = -5 on antenna 1, after the start of symbol 4: status 0401, the model gives 0421

Function checks
---------------

Both levels' configurations now run the seven extra-bench runs of release
1.2, the five status runs of release 1.3 and ``late_extra``, with files from
``rtl/`` and ``tb/``. The locked testbench passes unchanged at both levels.

.. list-table:: ``signoff run ... --only lock,design,bench,mutants,coverage -j 4``
   :header-rows: 1

   * - Figure
     - ``ce_antenna``
     - ``kootenay_ce``
     - Top of release 1.3
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Lines, branches
     - 96.6%, 92.7%
     - 97.3%, 94.0%
     - 97.3%, 94.0%
   * - Time, both levels side by side
     - 315 s
     - 741 s
     -

The top's five survivors are those of release 1.2, and the partition keeps
its figures of 1.2. The lock check was not applicable in this worktree.

CI now runs coverage and mutants in both function steps, since only those
checks run the extra bench, and no longer runs the ECO's function step.
``make -k -j3 ci THREADS=4`` from an empty build folder passed its 7 steps
in 896 s. The partition's function step took 379 s and the top's 890 s, which
sets the total, while the partition's flow through scan stitching, its
equivalence and both early checks had finished after 704 s.

Not checked here
----------------

Layout of the merged RTL, gate-level runs of ``late_extra`` and the
equivalence of routed netlists belong to the layout of release 1.4. The
check's own count of registers without a partner has not fired on its own,
because the equivalence tool stops first in that case.
