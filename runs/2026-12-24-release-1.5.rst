Release 1.5
===========

Run 25: ``make signoff THREADS=8`` from a clean checkout of commit a97c82c
(tag v1.5), with an empty build folder linked under a cache folder. It
synthesized and laid out both levels of release 1.4, signed off the
partition and the 1.4 top, applied the core reset's fix to the routed top,
signed off the fixed top with its own configuration, and ran the own checks
on the base and on the fixed top. The final DEFs of both base levels came out byte for byte equal to those of
runs 20 and 22, and the fixed top's equal to that of run 24. Each
configuration's figures lay within 2% of ``runs/signoff.csv``, which the
record runs of run 24 wrote before the release commit (the partition's rows
were written again there and came out unchanged, and the 1.4 top's rows of
release 1.4 stand, since its configuration and layout are those of 1.4).
The run took 114 minutes (6,868 s), beside the release runs below, and 28 of
them went to the extra bench with delays at eight jobs.

.. code-block:: text

   SIGNOFF PASS ce_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS kootenay_ce_reset: 30 passed; not applicable: lock, antenna, rebuilt, faults
   base: SLVT share 16.5% and 3.0%, floorplan and routed layout, scan shift (8 and 36 chains), spare checks
   (0 used, 15 um) and their run without a column of groups, reset X, flat timing (setup +14.5 ps, hold
   +10.0 ps, least margins 102.3 and 23.6 ps) and port clocks all PASS
   fixed top: SLVT share 3.0%, routed layout (36 of 36 chains, 82 spare flops on none), scan shift
   (36 chains, 322 spare flops apart), spares (4 used, 30 um), split check (3 loads on 4 spares,
   longest part 49.1 um), flat timing with the reset bounds (setup +14.5 ps, hold +10.0 ps, least
   margins 101.4 and 23.6 ps), port clocks (within 10.8 ps), reset path (4 of 4 met, least +59.9 ps),
   reset X all PASS
   PASS netlist bench ss ff: 52 runs of the extra bench on ce_antenna and kootenay_ce in build, 1680 s
   make signoff exit 0 after 6868 s

The fixed top's sign-off figures: setup +30.3 ps in the functional mode at
SS (the bound of one period from ``rst_n`` into ``u_readout.flags_q``), hold
+8.0 ps at FF, 0 cells added, removed, moved or resized, 12 nets rerouted,
no change on the frozen items or on V6 to M9, IR drop 0.779%, 139.18 mW,
mutants 28 of 30 and 17 of 20, coverage 97.3% and 94.0%.

The clean checkout had no lock to compare with, so ``lock`` was not
applicable there. ``signoff run signoff/NAME.toml --release`` ran for all
three configurations on the build folder of this run, each with its own
``--out``, from a checkout of the same commit beside the lock, where
``lock`` and ``record`` passed:

.. code-block:: text

   SIGNOFF PASS ce_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kootenay_ce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kootenay_ce_reset: 31 passed; not applicable: antenna, rebuilt, faults

CI ran on the release commit in a clean checkout with an empty home folder
and passed (8 passed, 0 failed, 813 s), the function step of the fixed top's
configuration among them. A first CI run on the commit before it stopped
because the stage rules did not name a stage's database as a target, which
only a parallel make notices (``make -j3`` in CI); the release commit adds
that rule, and the serial ``make signoff`` gives the same build with either.

Stage stamps on databases
-------------------------

Each layout stage reads the database of the stage before it, but until this
release only the DEF beside it was stamped, so a change that the DEF does
not carry redid nothing. The stage rules now stamp both. To see the stamp
work, the ``dont_touch`` flag of one spare (``spare_000_inv_0``) was turned
off in the top's ``fill.odb`` of a copy of the 1.4 build, by a short script
of the router that wrote the database back. The DEF kept its checksum, the
database's changed, and ``make kootenay_ce-final`` ran the final stage
again:

.. code-block:: text

   == fill.def and fill.odb before
   a0338969baa50dde...  build/kootenay_ce/fill.def
   bb0bfdd5c947354e...  build/kootenay_ce/fill.odb
   before: dont_touch 1
   after: dont_touch 0
   == after the flag
   a0338969baa50dde...  build/kootenay_ce/fill.def
   2482981a3e9d66d0...  build/kootenay_ce/fill.odb
   == make kootenay_ce-final
   LEVEL=kootenay_ce THREADS=4 BUILD_DIR=build/kootenay_ce ... flow/common/final.tcl ...
   kootenay_ce	final	WNS 45.5	TNS 0.0	hold 8.9	area 96030.9	util 83.5	cells 12334	slvt 3.0%	partition_lag -8.1

The database of the copy was put back afterwards. Two databases written
from the same inputs are equal byte for byte (the final and clock tree
databases of both levels in the builds of runs 20 and 22 have the same
checksums), so stamping them redoes nothing on a rebuild.

The rows with delays on 1.4
---------------------------

``test=row_read`` (107,721 cycles, 15 symbols, every H word read) ran once
with delays at SS and FF at both levels on the release 1.4 build, one
thread each, in 90 to 95 minutes a run, beside the other work of this
release. It ran from the commit of release 1.4, whose wrapper still delayed
``scan_en``:

.. code-block:: text

   pass   ce_antenna ss        +test=row_read +seed=2              107721 cycles  5464.7 s, 4412 at start-up
   pass   ce_antenna ff        +test=row_read +seed=2              107721 cycles  5403.5 s, 0 at start-up
   pass   kootenay_ce ff       +test=row_read +seed=2              107721 cycles  5722.4 s, 2642 at start-up
   fail   kootenay_ce ss       +test=row_read +seed=2              107721 cycles  5701.0 s, 2939 at start-up, 8 at synchronizers  ERROR: tb/kootenay_ce_extra_tb.sv:146: cycle 1: hword_valid x, hword_ready x and llr_out_valid x in a core reset

The top's run at SS failed in cycle 1 alone, on the wrapper's delayed
``scan_en`` (record "Reset runs and the extra bench with delays as a check,
on 1.4"), and matched the model in every later cycle (``BENCH FAIL: 1
errors``, 6,552 H words served). The same run at SS on the fixed top of
1.5, with the wrapper of this release, passed:

.. code-block:: text

   pass   kootenay_ce ss       +test=row_read +seed=2              107721 cycles  3730.0 s, 2590 at start-up, 8 at synchronizers

It ran from the build of run 24, whose fixed top is the same as this run's.
