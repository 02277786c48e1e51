Kootenay-CE full-rate derivative specification
==============================================

The full-rate derivative computes exactly what release 1.5 computes, at twice
the RE rate. Its top ``kootenay_ce_fr`` holds the spine of release 1.5 around
four partitions ``ce_antenna_fr``. Each partition has one ``ce_solver`` per
CDM group and a front end, ``ce_descramble_fr``, that takes an RE in every
cycle. The window units, the solver, the tracker, the estimate store, the
reciprocal unit and the spine units are those of release 1.5, unchanged.

The arithmetic is therefore that of the Kootenay-CE specification, in its
sections from Signal model to Accuracy of the arithmetic and in Limits of the
model, and every H word equals the reference model's for any RE timing. Its
sections Clocking and resets, Minimum reset lengths, Readout latency and
Status of a symbol start hold as written, apart from their mentions of the
rate rule. Reset assertion holds as a requirement with the same compare
points, and its figures are those of the release 1.4 layout. This page
replaces its Throughput and Sequence FIFO depth sections. Its Floorplan and
Power sections describe the layout of release 1.5 only.

Two solvers
-----------

In release 1.5 one solver took the windows of both groups in turn, which held
every stream to one RE in two cycles. Here each group has its own solver, fed
by its own window unit. Pair n of group g holds REs 4n+g and 4n+2+g, so a group
completes a pair every four REs, and at one RE a cycle it offers a window every
four cycles. That is the rate at which ``ce_solver`` takes windows, since it
accepts only in one phase of its four-cycle counter.

The solver also keeps two windows with residual work (even pair index, a port
on) at least eight cycles apart. Within one group the even windows alternate
with the odd ones, so they are eight cycles apart at the fastest input and the
rule never holds a window back. The arbiter of release 1.5 and its
residual-slot wait are gone, and the solver's ``work_free`` output is left
unused.

Both solvers leave reset in the same cycle, and their phase counters stay in
step. When both groups have a window on offer, both are taken in the same
cycle. Their estimates then come out together 13 cycles later, and their
residuals 16 cycles later, so the tracker and the estimate store must take the
two groups in one cycle.

Front end
---------

``ce_descramble_fr`` keeps the symbol state, the sequence FIFO and the
despreading of ``ce_descramble``, and drops the rate rule with the two-cycle
sharing that relied on it. An accepted RE moves on one stage a cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - I + Q, I - Q and the magnitudes of I and Q
   * - 2
     - both parts of d, picked and negated by the sequence value, and the six
       byte products of each of the two squares
   * - 3
     - the two squares summed into the RE's power
   * - pair register
     - sum, difference and energy of a closed pair, pushed to its group's
       window unit

An RE accepted in cycle 0 is in stage 3 from cycle 3, as in release 1.5, so
the pairs leave in the same cycles relative to their REs and the flag timing
of Status of a symbol start is unchanged. Nothing in the front end depends on
the spacing of the REs, so it has no rate check and no ``accept_spaced``
assertion, and bit 1 of ``est_status`` is set by extra REs alone.

Tracker
-------

The tracker takes the estimates and residuals of both groups, as it did from
the one solver, but now both can come in the same cycle.

Its power pipeline takes one operation a cycle. An estimate is two
operations, port A in one cycle and port B in the next, so the pipeline takes
one estimate every two cycles. Group 0 goes first. Group 1's estimate is held,
one pending estimate per group, and enters two cycles later, or three if a
start operation was just issued. Each group gives at most one estimate every
four cycles, so a held estimate has always left before its group's next one
comes.

At one RE a cycle both groups give an estimate every four cycles. That is four
operations in four cycles, so the pipeline and the reciprocal unit behind it,
which gives one result a cycle, are busy in every cycle. Only the estimates of
pairs n with n + 20 < 3P feed a term, so the last 20 windows of each group
leave both free. The start terms of the next symbol, the dof reciprocal and
the noise step use that time.

The residual sum adds the residuals of both groups in one cycle, so it takes
them whenever they come.

Estimate store
--------------

Each group writes its own four SRAMs at its own address. Estimates of both
groups that come in the same cycle are therefore written in the same cycle,
each into bank n mod 4 of its group. A read takes both groups' banks at one
address, and reads come only while ``hword_ready`` is high, when no estimate
is written, so a read and a write never meet.

Delay of the regularization terms
---------------------------------

The solve of pair n uses the term of pair n - D, with D = 20, read by index
from entry n mod 20 of its group's ring in the tracker. D is counted in pairs,
so no estimate depends on the RE timing, and it stays 20 because the reference
model's estimates depend on it. What changes with two solvers is the timing of
the ring, which we derive again for the fastest input. The table follows the
window of pair n of each group, taken in cycle 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Group 0
     - Group 1
   * - window of pair n taken by its solver
     - 0
     - 0
   * - estimate out of the solver
     - 13
     - 13
   * - A operation into the power pipeline
     - 13
     - 15
   * - floored power into the reciprocal unit, after four power stages
     - 17
     - 19
   * - reciprocal out, after six stages
     - 23
     - 25
   * - A term in the multiplier's result register, after three stages
     - 26
     - 28
   * - B term in the result register, and both written to the ring at the end
       of the cycle
     - 27
     - 29
   * - ring entry holds the term from
     - 28
     - 30
   * - window of pair n + 20 taken and reading the entry, at the earliest
     - 80
     - 80

A solver takes its group's windows at most every four cycles, so the window of
pair n + 20 comes at least 20 x 4 = 80 cycles after that of pair n. It reads a
term that has been in the ring for at least 50 cycles. The term of pair n + 20
overwrites the same entry 28 or 30 cycles after its own window is taken, which
is after that window has read the entry. The read thus never comes before the
write it needs or after the one that replaces it. For the timing alone a delay
of 8 pairs would do, since 4 x 8 = 32 exceeds 30.

Release 1.5 had the same figures, a term written about 30 cycles after its
window and the window 20 pairs on at least 80 cycles later, because its solver
could also take one group's windows every four cycles. The difference is that
group 1's estimate now waits two cycles behind group 0's, which the table
includes.

Sequence credits
----------------

The spine's Gold generator, its credits and each partition's 24-entry sequence
FIFO are those of release 1.5. A partition takes one sequence value every two
REs, so at one RE a cycle it takes one every two cycles, twice the consumption
of release 1.5. The generator can send a value in every cycle, so it keeps up
with every stream at full rate.

A value taken from the FIFO in cycle u is replaced after six registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - u + 1
     - partition credit register (``seq_credit`` at the pin)
   * - u + 2
     - spine credit register
   * - u + 3
     - credit count, from which the generator sends in this cycle
   * - u + 4
     - send register (``seq_valid`` at the pin)
   * - u + 5
     - partition input register
   * - u + 6
     - FIFO entry, usable by the descrambler

In those six cycles a stream at one RE a cycle takes three more values.

We check the FIFO at the largest skew that the interface allows, 24 REs, which
is 12 values. The generator sends each value to all live partitions at once,
and only when each has a credit. The lagging partition therefore holds up the
others with its count at 0, and its FIFO lacks only the values and credits of
one loop, at most 3. The leading partition has taken 12 values more from the
same sends, so its FIFO holds at least 24 - 3 - 12 = 9 values, three loops'
worth, and never runs dry. A FIFO of 16 would leave a single value.

Every partition's credits reach its count through the same two registers, so
two counts differ by what their partitions had taken three cycles earlier,
which is at most 12 values at the skew limit. A partition is dropped when its
count is 0 while another's is 20 or more. A healthy partition is thus 8 values
(16 REs) short of being dropped, and only a stream that lags by 20 values (40
REs) is dropped.

A symbol start works as before. With ``fft_sym_start`` in cycle 0, the
generator is loaded in cycle 2 and sends the first 24 values in cycles 3 to
26, which reach the FIFOs in cycles 6 to 29. The first RE, in cycle 32 at the
earliest, reaches the descrambler in cycle 35.

Throughput
----------

A 273-PRB symbol has 3,276 REs on each stream, which take 3,276 cycles at one
RE a cycle. It must complete within 3,400 cycles of its first RE with the
streams skewed by up to 24 REs, so we budget 100 cycles for the tail, from the
last RE at the pins to ``hword_ready``:

.. math::

   3276 + 24 + 100 = 3400

The 120 cycles that release 1.5 budgets would give 3,420 and miss. The tail is
shorter here because the end burst is split between the solvers. At the end of
a symbol of two PRBs or more, the four windows of each group that are cut at
the allocation edge become ready together, when the last pair arrives. One
solver took the eight windows of both groups in 32 cycles, while each group's
own solver takes its four in 16.

The table counts from the last RE at the top's pins, for a window unit with no
backlog. The ranges come from the solver's phase, which decides when the first
window of the burst is taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - last RE at the pins
     - 0
   * - spine input register, leg register, partition port register (RE taken)
     - 1 to 3
   * - front end stages 1 to 3, pair register (last pair into the window FIFO)
     - 4 to 7
   * - window FIFO, staging register, sums (window 3P - 4 on offer)
     - 8 to 11
   * - window 3P - 4 taken, in the solver's next accept phase
     - 11 to 14
   * - window 3P - 1 taken, three windows later
     - 23 to 26
   * - last estimate out, written to its SRAM in the next cycle
     - 36 to 39
   * - last residual out, noise step begins
     - 39 to 42
   * - noise written
     - 43 to 46
   * - symbol done in the tracker
     - 45 to 48
   * - ``est_done`` at the partition pin
     - 46 to 49
   * - ``hword_ready`` at the top pin
     - 48 to 51

The window units do carry a backlog at full rate, which starts at the symbol's
start terms. A group's first window is on offer once its pair 3 has arrived.
The tracker writes group 0's start terms 15 cycles after that and group 1's 17
cycles after (two operations each through the power pipeline, the reciprocal
unit and the multiplier, group 1 behind group 0). Each group's first window is
thus taken 16 to 20 cycles after it is on offer, and meanwhile a pair arrives
every four cycles, so four or five pairs wait in the group's window FIFO. The
solver takes windows exactly as fast as pairs arrive at one RE a cycle, so
this backlog is never worked off and delays the end burst by 16 or 20 cycles.
The tail is therefore 64 to 71 cycles, about 66 with a backlog of four pairs,
and a 273-PRB symbol at the skew limit is expected near 3,276 + 24 + 66 =
3,366 cycles. That figure is an estimate. The derivative's workload run
measures it as ``symbol_cycles``, and the measured figure goes in its run
record.

Note that the backlog takes four or five of the six pairs of the window FIFO,
where release 1.5 used two or three, and the assertion ``fifo_room`` of every
window unit fails a run in which a pair finds the FIFO full. The margin is
smallest with symbols back to back. A symbol's noise step begins 55 to 62
cycles after its last RE, and the next symbol's first window is on offer 58
cycles after that RE at the earliest. Its start terms can therefore wait up to
four cycles for the noise, which can add a pair to its backlog, so the
verification must report the highest fill of the runs with symbols back to
back. Even with the FIFO full and a pair in the staging register, the tail
would stay below 80 cycles.
