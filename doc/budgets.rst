Partition port budgets
======================

Every port of ``ce_antenna`` is registered at the boundary, and the spine side
of each leg is one register in the spine. A leg between the two levels is
therefore one register to one register in one cycle of ``clk`` (904.2 ps), and
the port budgets split that cycle between the partition and the spine. The
partition is closed once, on its own, and one abstract serves all four copies,
so each budget must hold in every placed context: ``u_ant0`` (NW) and
``u_ant2`` (SW) mirrored (MY), ``u_ant1`` (NE) and ``u_ant3`` (SE) in R0.

A budget counts from the mean clock arrival at the partition's registers, as
the sign-off timing counts it. The mean is taken midway between the early and
the late arrival at each register's clock pin, with the SRAMs and the clock
gate left out. An input window of 20 to 450 ps means that the signal reaches
the partition pin no earlier than 20 ps and no later than 450 ps after that
mean. An output window of 0 to 450 ps means that the value at the pin is
valid 450 ps before the next edge, so it leaves the partition at most
454.2 ps after the mean, and it does not change before the mean.

Budgets
-------

The windows are those of the partition's functional constraints and its
sign-off configuration. The two right-hand columns give what a window leaves
each side of the leg at 904.2 ps, after the setup uncertainty of 30 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Window (ps after the mean)
     - Spine side
     - Partition side
   * - ``re_valid``, ``re_data``, ``re_sym_start``, ``seq_valid``, ``seq_bits``
     - in
     - 20 to 450
     - 450 ps from its register's clock to the pin
     - 424.2 ps from the pin to the setup of its port register
   * - ``cfg_prb_count``, ``cfg_port_mask``, ``cfg_regularization``
     - in
     - 20 to 450
     - as above
     - as above
   * - ``hreq_valid``, ``hreq_index``, ``rst_n``
     - in
     - 20 to 450
     - as above
     - as above
   * - ``seq_credit``, ``est_done``, ``est_status``
     - out
     - 0 to 450
     - 420 ps from the pin to the setup of its register
     - 454.2 ps from its port register's clock to the pin
   * - ``hpart_data``, ``hpart_noise``
     - out
     - 0 to 450
     - as above
     - as above
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - 20 to 450, and 0 to 2000 in ``shift``
     - see below
     - see below
   * - ``scan_out``
     - out
     - 0 to 450, and 0 to 2000 in ``shift``
     - see below
     - see below

In ``shift`` the clock period is 10 ns. Every port but the scan ports keeps
its functional window there.

How the windows follow from the legs
------------------------------------

For an input, the spine has the 450 ps of the late edge for its register's
clock-to-output delay and for the buffers and wire of the leg. The partition
keeps the rest of the cycle, 904.2 - 450 = 454.2 ps, and 424.2 ps after the
setup uncertainty, for its port buffer, the setup time of its port register
and that register's offset from the mean. For an output the split is
mirrored: the partition has 454.2 ps from the mean to the pin, and the spine
keeps 450 - 30 = 420 ps for the wire and its capture register.

The cycle is split nearly evenly because neither side is laid out when the
other is closed. The partition side of a leg is short in every context, since
the port buffers are placed at the pins and the port registers beside them.
The spine side carries the long wires. The RE and sequence streams of the
north partitions climb most of the spine, and a leg of 180 um of M7 takes
about 130 ps, so the spine needs the larger part of its share while the
partition needs only a small part of its own. Each share leaves room for the
other context of the same abstract: a mirrored copy sees its pins at the same
place along the spine-facing edge, and a north copy differs from a south one
only in the length of the spine's wire.

The early edges protect hold. The input edge of 20 ps covers the hold
uncertainty of 10 ps and the offset of the partition's port registers from
the mean. An output may change from the mean on, and the spine's capture
register then needs its own wire and hold uncertainty, which the top's hold
repair sees.

For example, ``hpart_data`` leaves the partition read register at the mean
plus that register's own offset, passes the inverter that restores the scan
flop's QN and the port buffer, and must be at the pin by 454.2 ps. The capture
register beside the partition's H ports samples it at the next edge, so the
spine's wire and the capture register's setup share the other 420 ps.

Scan legs
---------

The scan ports do not follow the leg structure. Chains 0 to 31 pass from the
top's ``scan_in`` pins straight to the partitions' ``scan_in``, and from their
``scan_out`` straight to the top's ``scan_out``, with no spine register
between, so the window at the partition pin is set by the top's pin budget
plus the spine's path rather than by a split of the cycle.

With the present constraints two edges cannot be shown to hold. In ``shift``
the top allows 2.0 ns outside its ``scan_in`` pins, which equals the
partition's window, so the spine's buffers between the two pins come on top
of it and the late edge at the partition pin is missed by their delay. In
``func`` the top's scan inputs may change from the mean on (an input delay of
0 to 100 ps), so the early edge of 20 ps at the partition pin holds only if
the spine's buffers take that long at the fast corner. Either the partition's
scan window must include the spine's path, or the top's scan budget must
leave room for it.

How the flat report shows them
------------------------------

The flat timing check (``make flat-timing``) times the top with all four
copies as their routed netlists and parasitics, in four sessions: ``func``
and ``shift``, each at SS for setup and the late edges and at FF for hold and
the early edges. For every port bus of every copy it prints the copy's placed
context, the budget edge, the arrival of the worst bit relative to that copy's
own mean clock arrival, the margin to the budget and the flat slack through
the pin.

The timer gives a hierarchical pin no arrival of its own, so the pin is timed
at the partition's own cell on the boundary net: the loads inside the copy
for an input and the driver inside it for an output. The wire between that
cell and the pin is short because the port buffers sit at the pins. Rows
marked constant (``scan_en`` and ``scan_mode`` under case analysis) and open
(a port that no cell of the copy uses) have nothing to judge. A budget holds
when its rows read ok for all four copies in all four sessions, and the check
passes only if every budget holds and flat setup and hold are met.

Note that the top's own constraints count its port budgets from the mean
clock arrival at every register that the session sees. In the flat session
that mean includes the partitions' registers, which far outnumber the
spine's, so the top's port paths are judged there against an edge that lies
earlier or later than in the top's own sign-off by the offset between the
spine's and the partitions' mean arrivals. A miss at a top-level
port in the flat report must be read with that offset in mind.

The port clock check (``make port-clocks``) covers the premise of the split.
It shows that each copy's port registers stay within the sign-off allowance
(the larger of 5% of the period and 30 ps, so 45.2 ps) of their copy's mean,
and that the top's port registers and the spine's registers on the legs stay
within the specification's 30 ps of the mean arrival at the partitions' port
registers. A port register is one whose data input or output reaches the port
through buffers and inverters alone.

Measured
--------

These figures are to be taken from the flat report of the first routed run
of both levels, and that run has not been made yet. The late margins come
from the SS sessions and the early margins from the FF sessions, each the
worst over both modes and all four copies.

.. list-table::
   :header-rows: 1

   * - Ports
     - Least late margin (ps)
     - Copy
     - Least early margin (ps)
     - Copy
   * - RE and sequence inputs
     - not yet run
     -
     - not yet run
     -
   * - settings inputs
     - not yet run
     -
     - not yet run
     -
   * - request inputs and ``rst_n``
     - not yet run
     -
     - not yet run
     -
   * - ``seq_credit``, ``est_done``, ``est_status``
     - not yet run
     -
     - not yet run
     -
   * - ``hpart_data``, ``hpart_noise``
     - not yet run
     -
     - not yet run
     -
   * - scan ports
     - not yet run
     -
     - not yet run
     -
