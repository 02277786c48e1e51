Partition port budgets
======================

Every port of ``ce_antenna`` is registered at the boundary, and the spine side
of each functional leg is one register in the spine. Such a leg is therefore
one register to one register in one cycle of ``clk`` (904.2 ps), and its
budget splits that cycle between the partition and the spine. The scan chains
are the exception: chains 0 to 31 run from the top's pins to the partitions
and back through the spine's buffers alone. The partition is closed once, on
its own, and one abstract serves all four copies, so each budget must hold in
every placed context: ``u_ant0`` (NW) and ``u_ant2`` (SW) mirrored (MY),
``u_ant1`` (NE) and ``u_ant3`` (SE) in R0.

A budget counts from the mean clock arrival at the partition's registers, as
the sign-off timing counts it. The mean is taken midway between the early and
the late arrival at each register's clock pin, with the SRAMs and the clock
gates left out. An input window of -10 to 450 ps means that the signal at the
partition pin may change from 10 ps before that mean on, and is stable from
450 ps after it. An output window of 0 to 450 ps means that the value at the
pin does not change before the mean and is valid 450 ps before the next edge,
so it leaves the partition at most 454.2 ps after the mean.

Budgets
-------

The windows are those of the partition's constraints and its sign-off
configuration, in ps after the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``re_valid``, ``re_data``, ``re_sym_start``, ``seq_valid``, ``seq_bits``
     - in
     - -10 to 450
     - -10 to 450
   * - ``cfg_prb_count``, ``cfg_port_mask``, ``cfg_regularization``
     - in
     - -10 to 450
     - -10 to 450
   * - ``hreq_valid``, ``hreq_index``, ``rst_n``
     - in
     - -10 to 450
     - -10 to 450
   * - ``seq_credit``, ``est_done``, ``est_status``
     - out
     - 0 to 450
     - 0 to 450
   * - ``hpart_data``, ``hpart_noise``
     - out
     - 0 to 450
     - 0 to 450
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - in
     - -30 to 500
     - -30 to 2400
   * - ``scan_out``
     - out
     - 0 to 500
     - 0 to 2400

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so
their windows are never timed. They share the window of ``scan_in`` because
they reach the partition the same way.

Late edges of the functional legs
---------------------------------

For an input, the spine has the 450 ps of the late edge for its register's
clock-to-output delay and for the buffers and wire of the leg. The partition
keeps the rest of the cycle, 904.2 - 450 = 454.2 ps, or 424.2 ps after the
setup uncertainty, for its port buffer, any hold buffers, the setup time of
its port register and that register's offset from the mean. For an output the
split is mirrored: the partition has 454.2 ps from the mean to the pin, and
the spine keeps 450 - 30 = 420 ps for the wire and its capture register.

The cycle is split nearly evenly because neither side is laid out when the
other is closed. The partition side of a leg is short in every context, since
the port buffers are placed at the pins and the port registers beside them.
The spine side carries the long wires. The RE and sequence streams of the
north partitions climb most of the spine, and a leg of 180 um of M7 takes
about 130 ps, so the spine needs the larger part of its share while the
partition needs only a small part of its own. A mirrored copy sees its pins
at the same place along the spine-facing edge, and a north copy differs from
a south one only in the length of the spine's wire, so one split serves every
context.

For example, ``hpart_data`` leaves the partition read register at the mean
plus that register's own offset, passes the inverter that restores the scan
flop's QN and the port buffer, and must be at the pin by 454.2 ps. The capture
register beside the partition's H ports samples it at the next edge, so the
spine's wire and the capture register's setup share the other 420 ps.

Early edges of the functional legs
----------------------------------

An early edge is what the sending side can promise at the fast corner, and the
receiving side closes its own hold against it. The spine cannot hold data back
at a partition pin: the top's hold repair sees only the partition's timing
view, whose hold check at a pin asks for what the partition's own paths need
and nothing of the budget. So the input edge is set by the fastest change that
the spine's leg can make, and the partition pads its input paths to meet it.

That change starts at a spine register. The specification allows the top's
port registers to be clocked up to 30 ps from the mean arrival at the
partitions' port registers, in either direction, and the port clock check
holds every register on a leg to that. The mean at the port registers lies
within a picosecond of the partition's own mean in that check, so we take the
30 ps from the partition's mean. The fastest clock-to-output of an ASAP7
scan flop at FF is 22.9 ps (``SDFHx1`` in SLVT, QN falling at the smallest
load and slew of its table), or 21.8 ps after the early derate of 5%. No wire
or buffer takes less than nothing, so the earliest change at a partition pin
is -30 + 21.8 = -8.2 ps after the partition's mean. We round that down to
-10 ps. The partition then needs the hold uncertainty of 10 ps and the hold
time and clock offset of its port register on top of the 10 ps before the
mean, which its hold repair supplies with buffers beside the port registers,
where every context has room for them.

An output may change from the mean on. The partition's own hold repair holds
each output path to that edge, so the spine's capture register needs only its
own wire and hold uncertainty, which the top's hold repair sees in the view.

Scan legs
---------

Chains 0 to 31 pass from the top's ``scan_in`` pins straight to the
partitions' ``scan_in``, and from their ``scan_out`` straight to the top's
``scan_out``, with no spine register between. The window at a partition pin
is therefore the top's pin budget plus the spine's leg, not a split of the
cycle. The top allows 2.0 ns outside its scan pins in ``shift`` and 100 ps in
``func``, where the chains carry no data.

The longest leg runs from the scan pins beside the spine on the south edge to
the middle pin group of a north partition, about 330 um on the present
outline. Repeated wire on M5 and M7 with the port buffers took about 0.85 ps
per um at SS on the first routed top (285 ps over about 340 um), so this leg
needs about 280 ps. We allow the spine 400 ps for every scan leg, which leaves
room for a detour and its repair buffers. The late edges are then 2.0 + 0.4 =
2.4 ns in ``shift`` and 100 + 400 = 500 ps in ``func``, for inputs and outputs
alike. In ``func`` this leaves the partition 904.2 - 500 - 30 = 374.2 ps from
the pin to the setup of a chain's first flop, and 404.2 ps from the mean to
the pin for its last.

The top's scan inputs may change from the top's mean on, and the spine's
registers, by which the top counts, may be clocked up to 30 ps before the
partitions' mean. The spine's buffers only delay the change, so the early
edge at the partition pin is -30 ps in both modes, and the partition pads the
path to a chain's first flop as it does the functional inputs. On the way out
the value changes no earlier than the mean, as for the functional outputs.

How the flat report shows them
------------------------------

The flat timing check (``make flat-timing``) times the top with all four
copies as their routed netlists and parasitics, each copy's parasitics read
by its instance path, in four sessions: ``func`` and ``shift``, each at SS for
setup and the late edges and at FF for hold and the early edges. For every
port bus of every copy it prints the copy's placed context, the budget edge,
the arrival of the worst bit relative to that copy's own mean clock arrival,
the margin to the budget and the flat slack through the pin. A line for each
copy then gives its context, the buses that missed, the least margin and the
worst flat slack through its pins, and the session's last line sums up all
four.

The timer gives a hierarchical pin no arrival of its own, so the pin is timed
at the partition's own cell on the boundary net: the loads inside the copy
for an input and the driver inside it for an output. The wire between that
cell and the pin is short because the port buffers sit at the pins. Rows
marked constant (``scan_en`` and ``scan_mode`` under case analysis) and open
(a port that no cell of the copy uses) have nothing to judge. A budget holds
when its rows read ok for all four copies in all four sessions, and the check
passes only if every budget holds and flat setup and hold are met.

Each session also times the top's longest single-cycle wires, the clear path
of ``hword_ready``: from the south pin ``fft_sym_start`` to the ready register
of the readout, and from that register to the north pin ``hword_ready``. It
prints the length of each leg between its ends and its slack.

Note that the top's own constraints count its port budgets from the mean
clock arrival at every register that the session sees. In the flat session
that mean includes the partitions' registers, which far outnumber the
spine's, so the top's port paths are judged there against an edge that lies
earlier or later than in the top's own sign-off by the offset between the
spine's and the partitions' mean arrivals. A miss at a top-level port in the
flat report must be read with that offset in mind.

The port clock check (``make port-clocks``) covers the premise of the split.
It shows that each copy's port registers stay within the sign-off allowance
(the larger of 5% of the period and 30 ps, so 45.2 ps) of their copy's mean,
and that the top's port registers and the spine's registers on the legs stay
within the specification's 30 ps of the mean arrival at the partitions' port
registers. A port register is one whose data input or output reaches the port
through buffers and inverters alone.

Measured
--------

The tables below come from the flat report of run 9 in the run table, the
layout of release 1.1 (partition 119.232 x 197.640 um, top 274.644 x 424.440
um). Every budget holds in every copy, in both modes and at both corners.
On the layout of release 1.2 (runs 14 and 15, same outlines) every budget
holds too: the least late margin is 125.6 ps (``u_ant1`` ``cfg_prb_count``)
and the least early margin 21.5 ps (``u_ant2`` ``re_data``), with flat setup
met by 14.0 ps and flat hold by 6.2 ps. The early margins are smaller than in
1.1 because the partitions' registers are now clocked 16 ps later against
the spine's (7.1 ps ahead of them instead of 22.8 ps), and an early margin is
the time by which a change from the spine arrives after the partitions'
capture edge. On the ECO's top of release 1.3 (runs 18 and 19) every budget
still holds, with the least late margin at 120.8 ps on the same bus, whose
repair buffer stands beside the ECO's new wires, the least early margin at
21.5 ps, flat setup at 14.0 ps and flat hold at 6.2 ps.

.. list-table:: Least margin to the budgets by placed context (ps)
   :header-rows: 1

   * - Copy
     - Context
     - Late, ``func`` SS
     - Late, ``shift`` SS
     - Early, ``func`` and ``shift`` FF
     - Flat setup and hold slack through its pins
   * - ``u_ant0``
     - NW, MY
     - 102.2
     - 102.2
     - 35.8
     - 199.4 and 56.1
   * - ``u_ant1``
     - NE, R0
     - 102.0
     - 102.0
     - 31.6
     - 225.7 and 60.3
   * - ``u_ant2``
     - SW, MY
     - 117.4
     - 117.4
     - 33.5
     - 305.3 and 65.0
   * - ``u_ant3``
     - SE, R0
     - 113.0
     - 113.0
     - 36.7
     - 313.2 and 65.6

By port group, the late margins are from the SS sessions and the early margins
from the FF sessions, each the worst over both modes and all four copies.

.. list-table::
   :header-rows: 1

   * - Ports
     - Least late margin (ps)
     - Copy
     - Least early margin (ps)
     - Copy
   * - RE and sequence inputs
     - 215.9
     - ``u_ant3`` (SE)
     - 33.5
     - ``u_ant2`` (SW)
   * - settings inputs
     - 102.0
     - ``u_ant1`` (NE)
     - 81.5
     - ``u_ant0`` (NW)
   * - request inputs and ``rst_n``
     - 113.0
     - ``u_ant3`` (SE)
     - 31.6
     - ``u_ant1`` (NE)
   * - ``seq_credit``, ``est_done``, ``est_status``
     - 212.7
     - ``u_ant3`` (SE)
     - 41.8
     - ``u_ant2`` (SW)
   * - ``hpart_data``, ``hpart_noise``
     - 133.2
     - ``u_ant3`` (SE)
     - 40.2
     - ``u_ant0`` (NW)
   * - scan ports
     - 138.3
     - ``u_ant1`` (NE)
     - 43.9
     - ``u_ant3`` (SE)

Flat setup is met by 12.6 ps and flat hold by 8.5 ps. The clear path of
``hword_ready`` has 197 um from ``fft_sym_start`` to the ready register with
219.5 ps of setup slack, and 242 um on to ``hword_ready`` with 135.6 ps.
