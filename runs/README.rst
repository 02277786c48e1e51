Runs
====

Each row is one run of the flow from a clean build folder, at the commit
named. Timing is at SS with 5% OCV and 30 ps uncertainty for setup, hold at FF,
as the layout flow reports it after the stage reached; sign-off figures are in
the run's record. Area is the standard-cell and macro area of the level. Runs
that decided something have a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 3bb463e
     - ``ce_antenna``
     - synthesis
     - -274
     -
     -
     -
     -
     - 20,394
     - `First synthesis <2026-12-22-synth-first.rst>`_
   * - 1
     - 3bb463e
     - ``kootenay_ce``
     - synthesis
     - +2
     -
     -
     -
     -
     -
     - `First synthesis <2026-12-22-synth-first.rst>`_
   * - 2
     - a650436
     - ``ce_antenna``
     - GDS
     - +18.7
     - 0
     - +10.3
     - 0
     - 0
     - 15,843
     - `First layout <2026-12-23-layout-first.rst>`_
   * - 2
     - a650436
     - ``kootenay_ce``
     - GDS
     - -22.2
     - -70.0
     - +1.1
     - 0
     - 0
     - 112,563
     - `First layout <2026-12-23-layout-first.rst>`_
   * - 3
     - see record
     - ``kootenay_ce``
     - GDS
     - +13.3
     - 0
     - +13.6
     - 0
     - 0
     - 112,536
     - `First layout <2026-12-23-layout-first.rst>`_
   * - 4
     - 39be836
     - ``ce_antenna``
     - GDS, sign-off
     - +17.2
     - 0
     - +16.7
     - 0
     - 0
     - 16,103
     - `Layout closure <2026-12-23-layout-closure.rst>`_
   * - 4
     - 39be836
     - ``kootenay_ce``
     - GDS, sign-off
     - +30.2
     - 0
     - +13.5
     - 0
     - 0
     - 112,541
     - `Layout closure <2026-12-23-layout-closure.rst>`_
   * - 5
     - b8a1802
     - ``ce_antenna``
     - GDS, sign-off
     - +14.4
     - 0
     - +9.5
     - 0
     - 0
     - 13,809
     - `One-solver synthesis <2026-12-23-synth-one-solver.rst>`_, `layout <2026-12-23-layout-one-solver.rst>`_
   * - 5
     - b8a1802
     - ``kootenay_ce``
     - GDS, sign-off
     - +55.0
     - 0
     - +12.4
     - 0
     - 0
     - 97,003
     - `Layout <2026-12-23-layout-one-solver.rst>`_
   * - 6
     - 68c39d1
     - both levels
     - GDS, sign-off, release
     - +14.4 and +55.0
     - 0
     - +9.5 and +12.4
     - 0
     - 0
     - 13,809 and 97,003
     - `Release 1.0 <2026-12-23-release-1.0.rst>`_
   * - 6a
     - 3a7ea40
     - both levels
     - GDS, census
     - +14.4 and +55.0
     - 0
     - +9.5 and +12.4
     - 0
     - 0
     - 13,809 and 97,003
     - `Census of release 1.0 <2026-12-23-census-1.0.rst>`_
   * - 7
     - e6c5fde
     - ``ce_antenna``
     - GDS
     - +16.4
     - 0
     - +9.1
     - 1
     - 0
     - 13,452
     - `Hold by class <2026-12-23-hold-by-class.rst>`_
   * - 7
     - 0fd9bbb
     - ``kootenay_ce``
     - GDS
     - +38.8
     - 0
     - +10.9
     - 0
     - 0
     - 96,960
     - `Hold by class <2026-12-23-hold-by-class.rst>`_
   * - 8
     - 0fd9bbb
     - ``ce_antenna``
     - GDS, sign-off
     - +16.1
     - 0
     - +10.3
     - 0
     - 0
     - 13,214
     - `Front-end sharing <2026-12-23-synth-sharing.rst>`_, `layout of 1.1 <2026-12-23-layout-1.1.rst>`_
   * - 8
     - 0fd9bbb
     - ``kootenay_ce``
     - GDS, sign-off
     - +49.3
     - 0
     - +7.1
     - 0
     - 0
     - 95,824
     - `Layout of 1.1 <2026-12-23-layout-1.1.rst>`_
   * - 9
     - d6c34ea
     - ``ce_antenna``
     - GDS, sign-off
     - +14.9
     - 0
     - +8.5
     - 0
     - 0
     - 13,262
     - `Layout of 1.1 <2026-12-23-layout-1.1.rst>`_
   * - 9
     - d6c34ea
     - ``kootenay_ce``
     - GDS, sign-off
     - +41.8
     - 0
     - +10.2
     - 0
     - 0
     - 95,890
     - `Layout of 1.1 <2026-12-23-layout-1.1.rst>`_
   * - 10
     - 80d4c3d
     - both levels
     - GDS, sign-off, release
     - +14.9 and +41.8
     - 0
     - +8.5 and +10.2
     - 0
     - 0
     - 13,262 and 95,890
     - `Release 1.1 <2026-12-23-release-1.1.rst>`_
   * - 11
     - 095d23a
     - ``ce_antenna``
     - GDS, sign-off power and timing
     - +17.7
     - 0
     - +10.5
     - 0
     - 0
     - 13,294
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 12
     - 89a3ead
     - ``kootenay_ce``
     - GDS, sign-off power and timing
     - +59.2
     - 0
     - +10.9
     - 0
     - 0
     - 95,890
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 12a
     - d0d8648
     - ``kootenay_ce``
     - global route
     - +45.7
     - 0
     - +9.3
     - 0
     -
     - 95,866
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 13
     - 1d6a738
     - ``ce_antenna``
     - GDS, sign-off
     - +14.9
     - 0
     - +9.1
     - 0
     - 0
     - 13,282
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 13
     - 1d6a738
     - ``kootenay_ce``
     - GDS, sign-off
     - +38.8
     - 0
     - +10.7
     - 0
     - 0
     - 95,299
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 14
     - 07ee393
     - ``ce_antenna``
     - GDS, sign-off
     - +14.0
     - 0
     - +7.4
     - 0
     - 0
     - 13,214
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 14
     - 07ee393
     - ``kootenay_ce``
     - GDS, sign-off
     - +34.7
     - 0
     - +6.6
     - 0
     - 0
     - 95,836
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 15
     - d6e65db
     - ``kootenay_ce`` (partition of run 14)
     - GDS, sign-off
     - +36.0
     - 0
     - +8.6
     - 0
     - 0
     - 95,850
     - `Layout of 1.2 <2026-12-24-layout-1.2.rst>`_
   * - 16
     - 40c6812
     - both levels
     - GDS, sign-off, release
     - +14.0 and +36.0
     - 0
     - +7.4 and +8.6
     - 0
     - 0
     - 13,214 and 95,850
     - `Release 1.2 <2026-12-24-release-1.2.rst>`_
   * - 17
     - 7ce9d94
     - ``kootenay_ce``, functional ECO on run 16
     - GDS, sign-off
     - +35.9
     - 0
     - +8.6
     - 0
     - 0
     - 95,866
     - `Functional ECO of 1.3 <2026-12-24-eco-1.3.rst>`_ (equivalence failed)
   * - 18
     - be2119a
     - ``kootenay_ce``, functional ECO on run 16
     - GDS, sign-off
     - +36.0
     - 0
     - +8.6
     - 0
     - 0
     - 95,866
     - `Functional ECO of 1.3 <2026-12-24-eco-1.3.rst>`_
   * - 19
     - 5e9fc15
     - both levels of 1.2 and the ECO's top
     - GDS, sign-off, release
     - +14.0, +36.0 and +36.0
     - 0
     - +7.4, +8.6 and +8.6
     - 0
     - 0
     - 13,214, 95,850 and 95,866
     - `Release 1.3 <2026-12-24-release-1.3.rst>`_
   * - 20
     - e5ccae0
     - both levels of 1.4, with spares
     - GDS, sign-off
     - +14.5 and +45.5
     - 0
     - +10.6 and +8.9
     - 0
     - 0
     - 13,295 and 96,031
     - `Layout of release 1.4 <2026-12-24-layout-1.4.rst>`_
   * - 21
     - 300a5f8
     - metal-only rehearsals of both levels on run 20
     - GDS, sign-off
     - +14.5 and +45.5
     - 0
     - +10.6 and +8.9
     - 0
     - 0
     - 13,295 and 96,031
     - `Metal-only rehearsal of release 1.4 <2026-12-24-meco-rehearsal.rst>`_
   * - 22
     - 8692f18
     - both levels of 1.4, and the rehearsals at bc8c184
     - GDS, sign-off, release
     - +14.5 and +45.5
     - 0
     - +10.6 and +8.9
     - 0
     - 0
     - 13,295 and 96,031
     - `Release 1.4 <2026-12-24-release-1.4.rst>`_
   * - 23
     - 8bcc0ba
     - top of run 20 timed with the reset assertion's bounds
     - sign-off timing
     - -54.9 (the bound) and +45.5
     -
     - +8.0
     -
     -
     - 96,031
     - `Reset assertion on the release 1.4 top <2026-12-24-reset-assertion-1.4.rst>`_
   * - 24
     - 07380b4
     - core reset fix on the top of run 20
     - GDS, sign-off
     - +45.5
     - 0
     - +8.9
     - 0
     - 0
     - 96,031
     - `Net split and the core reset fix <2026-12-24-meco-split-reset.rst>`_
   * - 25
     - a97c82c
     - both levels of 1.4 and the fixed top of 1.5
     - GDS, sign-off, release
     - +14.5, +45.5 and +45.5
     - 0
     - +10.6, +8.9 and +8.9
     - 0
     - 0
     - 13,295, 96,031 and 96,031
     - `Release 1.5 <2026-12-24-release-1.5.rst>`_
   * - 26
     - 244ef44
     - both levels of the full-rate derivative
     - GDS, own checks, sign-off timing
     - +16.4 and +43.5
     - 0
     - +5.7 and +7.7
     - 0
     - 0
     - 15,713 and 111,598
     - `First layout of the full-rate derivative <2026-12-25-layout-fr-first.rst>`_
   * - 27
     - a273fe9
     - both levels of the full-rate derivative, the top with its own readout
     - GDS, sign-off, own checks
     - +16.4 and +29.9
     - 0
     - +5.7 and +5.1
     - 0
     - 0
     - 15,713 and 111,583
     - `First full pass of the full-rate derivative <2026-12-25-fr-first-pass.rst>`_
   * - 28
     - e1cd182
     - both levels of the full-rate derivative at its RTL freeze, the layout of run 27
     - sign-off with record, bench with delays
     - +23.0 and +21.3 (sign-off)
     - 0
     - +5.2 and +5.7 (sign-off)
     - 0
     - 0
     - 15,713 and 111,583
     - `Freeze run of the full-rate derivative <2026-12-25-fr-freeze.rst>`_
   * - 29
     - 1cea514 and 40d0ad6
     - release 1.5's partition and fixed top, rebuilt to run 25's layout
     - bench with delays, corrected reset filter
     - as run 25
     - 0
     - as run 25
     - 0
     - 0
     - 13,295 and 96,031
     - `Bench with delays on release 1.5 with the corrected reset filter <2026-12-25-bench-filter-1.5.rst>`_
   * - 30
     - 195f356
     - ``kootenay_ce`` of release 1.6 laid out anew with the readout fix, beside the partition of 1.5
     - GDS, sign-off with record, own checks
     - +14.5 and +39.1
     - 0
     - +10.6 and +12.0
     - 0
     - 0
     - 13,295 and 96,032
     - `Readout fix: release 1.6 and the derivative's top <2026-12-25-readout-fix.rst>`_
   * - 31
     - 195f356
     - ``kootenay_ce_fr`` laid out anew with the readout fix, beside the derivative's partition
     - GDS, sign-off with record, own checks, bench with delays (reset runs and ``completion_tie``)
     - +16.4 and +54.9
     - 0
     - +5.7 and +9.1
     - 0
     - 0
     - 15,713 and 111,598
     - `Readout fix: release 1.6 and the derivative's top <2026-12-25-readout-fix.rst>`_
   * - 32
     - a5af508
     - release 1.6, both levels from a clean checkout
     - GDS, sign-off, own checks, release runs
     - +14.5 and +39.1
     - 0
     - +10.6 and +12.0
     - 0
     - 0
     - 13,295 and 96,032
     - `Release 1.6 <2026-12-25-release-1.6.rst>`_
   * - 33
     - 1a77372
     - both levels of the full-rate derivative, the layouts of runs 27 and 31
     - bench with delays, all 56 runs
     - as runs 28 and 31
     - 0
     - as runs 28 and 31
     - 0
     - 0
     - 15,713 and 111,598
     - `Bench with delays on the derivative's current layout <2026-12-25-fr-bench-delays.rst>`_
