Layout of release 1.4
=====================

Release 1.4 lays both levels out again from the RTL, with the status fix of
release 1.3 merged into the readout and with spare cells at both levels. The
floorplans, constraints and repair settings are those of release 1.2. The
only new stage is the spare stage after global placement, which puts groups
of spares on the grid of the spare plan (Kootenay-CE integration, Spare
cells), fixes them and ties their inputs. Run 20 in the run table is this
layout at commit e5ccae0, whose flow files are those of the release commit.
Sign-off figures are from its runs with ``--record``.

Spare plan against the layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan, partition
     - Run 20, partition
     - Plan, top
     - Run 20, top
   * - Areas of rows, groups
     - 9 areas, 60 groups
     - 60 groups, each within 0.3 um of its point
     - 5 areas, 82 groups
     - 82 groups
   * - Spare cells, area
     - 900, 92.7 um2
     - 900, 92.7 um2
     - 1,230, 126.7 um2
     - 1,230, 126.7 um2
   * - Share of the placed standard cells
     - about 1%
     - 1.22% of 7,584 um2
     - 3 to 6% in the plan's first estimate
     - 7.7% of 1,644 um2
   * - Largest distance from a row site to a spare of each kind
     - 15 um at most
     - 14.2 um (TIELO)
     - 15 um at most
     - 13.3 um (TIELO)
   * - Spare flops on a chain
     - none
     - none of 60
     - none
     - none of 82

The top's share is above the plan's first estimate because the spine is
29.9 um wide and takes two columns of groups over its whole height, while the
top's own logic is thin. The pitch is the rule, so the share follows from it.
With one column of groups taken out (``make spare-check-negative``) the
distance rises to 21.4 um in the partition and 23.3 um at the top, and the
check fails on every kind at both levels.

Before and after
----------------

Setup is at SS with 5% OCV and 30 ps uncertainty, hold at FF, power at TT on
the sign-off workload, all as sign-off reports them. Flat figures are those
of ``make flat-timing`` and ``make port-clocks`` on both levels' final
netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 16)
     - 1.3 (run 19)
     - 1.4 (run 20)
   * - Partition placed cells, of them spares
     - 48,280
     - 48,280
     - 48,938, 900
   * - Partition setup, hold
     - +19.5, +7.0 ps
     - the same
     - +22.6, +10.5 ps
   * - Partition hold buffers
     - 2,455
     - 2,455
     - 2,391
   * - Partition power
     - 32.87 mW
     - 32.87 mW
     - 33.27 mW
   * - Partition IR drop, SLVT share
     - 0.162%, 17.4%
     - the same
     - 0.211%, 16.5%
   * - Top placed cells, of them spares
     - 10,505
     - 10,629
     - 12,334, 1,230
   * - Top setup, hold
     - +41.2, +6.3 ps
     - +41.1, +6.3 ps
     - +50.1, +8.0 ps
   * - Top hold buffers
     - 2,040
     - 2,040
     - 2,236
   * - Top power, spine
     - 137.03 mW, 5.54 mW
     - 137.08 mW, 5.59 mW
     - 139.18 mW, 6.10 mW
   * - Top IR drop, SLVT share
     - 0.727%, 4.4%
     - 0.727%, 4.5%
     - 0.779%, 3.0%
   * - Flat setup, hold
     - +14.0, +6.2 ps
     - +14.0, +6.2 ps
     - +14.5, +10.0 ps
   * - Partition budgets, least late and early margin
     - 0 misses, 125.6 and 21.5 ps
     - 0 misses, 120.8 and 21.5 ps
     - 0 misses, 102.3 and 23.6 ps
   * - Port clocks, spine against partitions
     - within 10.9 ps
     - within 10.9 ps
     - within 10.8 ps

The partition's spare flops sit on leaves of the free ``clk`` tree like any
other sink, and the tree's skew stays within the limit (22.1 ps, latency
253 ps). The spine's power rises by 0.51 mW. Its tree now has 82 more sinks,
and it reaches the bands and the channel, where the spine had few flops
before. The power was not split further.

The least late port margin is 102.3 ps against 125.6 ps in 1.2 and 120.8 ps
in 1.3, on ``cfg_prb_count[6]`` of the south partitions. The bit is launched
in the spine by ``u_re_fanout.active_prb_count[6]`` behind the settings
gate and drives all four partitions. In run 20 its wire to the south pair
took three repair buffers where 1.2 had two (67 ps each). Why the repair
chose three was not looked into further. The budget holds in all four
contexts, so nothing was changed for it.

Run 20 was laid out twice on the way. The first layout of the top, before the
RTL merge, stopped in the tree stage with ODB-0370: the clock trunk moves
every load of the clock port, and a spare flop marked dont_touch refuses the
move. Spare flops are now left free, as the plan says, and only spare gates
and tie cells are marked. The partition's layout with the flag set and the
one without it are the same to the byte, since its tree builder reconnects
sinks without the trunk.

Sign-off
--------

::

   SIGNOFF PASS ce_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kootenay_ce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote the record (``--record``), so ``record`` was not judged in
them. The own checks passed on run 20: SLVT share, floorplan and routed
layout checks (9,420 and 2,377 functional scan flops on a chain, 60 and 82
spare flops on none), scan shift through all 36 chains, the spare checks and
their negative run, flat timing in both modes at SS and FF, and port clocks.
