Kootenay-CE integration
=======================

Kootenay-CE reaches the chip as one hard macro, ``kootenay_ce``. It holds four
copies of the hardened partition ``ce_antenna``, one per receive antenna, around
a spine of top-level logic, with 32 SRAMs inside the partitions. The FFT feeds
it from the south, the MIMO detector reads it from the north, the LDPC
decoder's LLR bus passes through it from north to south, and the register ring
enters from the east. What is seen at the ports is specified in the
Kootenay-CE interface, and the order of every pin is in Pin order. The
measured figures on this page are those of release 1.4, run 20 in the run
table, which its release run rebuilt exactly.

Outline and orientation
-----------------------

The subsystem is a rectangle of 274.644 x 424.440 um, laid out in R0 with the
detector side to the north. Its four partitions stand in two columns
beside a vertical spine 30 um wide, with 2 um between the spine and each
partition and a band of 10 um along the north and south edges. The channel
between the north and south partitions is 6.648 um wide, the least width
that puts both rows of partitions on one pattern of M8 straps.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
   * - ``u_ant0``
     - north-west
     - MY
     - (1.080, 215.376)
   * - ``u_ant1``
     - north-east
     - R0
     - (154.332, 215.376)
   * - ``u_ant2``
     - south-west
     - MY
     - (1.080, 11.088)
   * - ``u_ant3``
     - south-east
     - R0
     - (154.332, 11.088)

The partition is a 3:5 rectangle of 119.232 x 197.640 um. One abstract serves
all four copies. Its pins lie on the west edge of its R0 view, so the mirrored
west copies face the spine with the same pin order.

Pins and layers
---------------

Every signal pin of the subsystem lies on the north, south or east edge, each
group facing its partner. Pin order gives the order, pitch and offset of
every pin, written from the lists that the floorplan places them by.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``hreq_*``, ``hword_*``, from the spine's east edge westward
     - M5 and M7
   * - north
     - ``llr_in_*``, over the east partitions
     - M7
   * - south
     - ``clk``, at the spine's centre line
     - M5
   * - south
     - ``fft_*`` west of the spine's centre line, and ``rst_n`` and ``scan_*``
       east of it
     - M5 and M7
   * - south
     - ``llr_out_*``, under the east partitions
     - M7
   * - east
     - ``ring_*``, at the middle of the channel
     - M4 and M6

Signals are routed on M2 to M7, and the supply mesh uses M8 and M9. The
abstract therefore blocks M1 to M9 over the whole outline, and the chip routes
no wire across the subsystem. The partition routes on M1 to M6 and has its
pins on M4 and its supply pins on M6. At the top, only M7 crosses a partition.

Supply and bumps
----------------

The subsystem has one supply, VDD and VSS, at 0.63 V at the slow corner. Its
supply pins in the abstract are the M9 straps, 1.6 um wide, with seven pairs
of straps to each 50 um of width. The chip must feed them from bumps in the
pattern that the mesh was designed and checked for:

- VDD and VSS bumps each on a 50 um grid, with the VSS grid half a pitch off
  in x and in y
- a 16 um pad on each bump, lying over three M9 straps of its own net, at its
  centre and one strap pair to either side
- the first VDD pad centred at (24.822, 49.720) um and the first VSS pad at
  (49.822, 24.720) um, from the lower-left corner of the outline, with
  40 pads of each net

The static drop limit of 2.5% of the supply is shared between the two levels,
because their drops add. The partition may lose 0.5% between its M6 supply
pins and its cells, and the top 2.0% between the bumps and the partitions'
pins or the spine's cells. Each SRAM is counted at 2 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - What the figure counts
   * - ``ce_antenna``
     - 0.5%
     - 0.168% (VDD) and 0.211% (VSS)
     - the partition alone, at its own power of 33.3 mW, fed at
       its M6 supply pins
   * - ``kootenay_ce``
     - 2.0%
     - 0.732% (VDD) and 0.779% (VSS)
     - the top's mesh from the bumps, carrying the spine's cells at
       6.1 mW and each partition's own power drawn at its supply
       pins, without the drop inside the partitions

Sign-off takes both figures at the power of the testbench's sustained
workload, at the typical corner. The chip adds its own drop ahead of the
bumps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - south edge, at the spine's centre line
     - 904.2 ps (1105.92 MHz)
     - 10 ns
     - 30 ps, 10 ps
   * - ``ring_clk``
     - east edge, first pin of the ring group
     - 4.0 ns (250 MHz)
     - 10 ns
     - 30 ps, 10 ps

The two clocks are asynchronous, and the subsystem needs no phase relation
between them. ``clk`` runs from its pin up a trunk of buffers under the spine
to the middle of the die, where it branches to the four partitions, the bands
and the east channel. We built the top's tree so that its own port registers
and the spine's registers on the partition legs are clocked within 30 ps of
the mean arrival at the partitions' port registers. ``ring_clk`` clocks only
the ring side of the ring node, in the spine at the mouth of the east channel,
and its reset synchronizer.

.. list-table:: Insertion delay, from the pin to the mean arrival at the registers
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - spine on ``clk``
     - 489 ps
     - 297 ps
   * - partition on ``clk``, from the partition's own clock pin
     - 253 ps
     - 149 ps
   * - spine on ``ring_clk``
     - 205 ps
     - 124 ps

The Liberty views carry the insertion delay as clock tree paths, so a chip
that times the subsystem by its views needs no figure from this table.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` the ring domain
(``ring_clk``). Both are active low, assert asynchronously and release through
a two-stage synchronizer, so a domain leaves reset at the second rising edge
of its clock at which its pin is high. In ``shift`` the synchronizers are
bypassed and the pins drive the domains' resets directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 32 ``clk`` cycles
     - clears the spine's core logic and, two cycles later, the partitions.
       Estimates and settings are lost, ``hword_valid``, ``hword_ready`` and
       ``llr_out_valid`` are low, and no RE, request or LLR beat is taken.
       Out of reset, the core waits for the ring to resend the settings and
       skips every symbol that starts before they arrive.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring node and its registers, and ``ring_out_valid`` is low.
       Out of reset, the ring sends the registers' reset values to the core,
       which applies them from the next symbol start, and reads ``status`` as
       0 until the core has resent it.

Either domain can be reset alone while the other runs. The Kootenay-CE
interface gives the outcome of a reset in each cycle of a transfer between the
domains.

Port timing
-----------

Every port meets a register inside the subsystem, and its budget counts from
the mean clock arrival at the subsystem's own registers on the port's clock. An input window of 0 to 360 ps means that the pin may change no
earlier than that mean arrival and must be settled 360 ps after it. An output
window of 0 to 450 ps means that the chip's register needs the value 450 ps
before the next edge, and the subsystem keeps the old value until the mean
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``
     - ``shift``
   * - ``fft_*``
     - in
     - ``clk``
     - 0 to 360 ps
     - as in ``func``
   * - ``hreq_*``
     - in
     - ``clk``
     - 0 to 405 ps
     - as in ``func``
   * - ``llr_in_*``
     - in
     - ``clk``
     - 0 to 490 ps
     - as in ``func``
   * - ``hword_*``, ``llr_out_*``
     - out
     - ``clk``
     - 0 to 450 ps
     - as in ``func``
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 0 to 1.6 ns
     - as in ``func``
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 0 to 1.6 ns
     - as in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk`` (bit 35 ``ring_clk``)
     - 0 to 100 ps, unused
     - 0 to 2.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - at most one period of the own clock
     - at most one shift period
   * - ``scan_en``, ``scan_mode``
     - in
     - none
     - held at 0
     - held at 1

The budgets assume that a BUFx2 of the kit (``BUFx2_ASAP7_75t_R``) drives each
input and that each output sees 5 fF.

Scan
----

The subsystem has 36 scan chains, each on one clock, brought out on
``scan_in`` and ``scan_out`` at the south edge. Bits 8a+c, c = 0 to 7, are
chain c of antenna a, which runs straight from the pins into that partition
and back. Bits 32 to 34 are the spine's chains on ``clk``, and bit 35 its
chain on ``ring_clk``. No chain ends on the first stage of a synchronizer.

To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1 and runs both
clocks at 10 ns. Every clock gate then passes and both resets come straight
from their pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops per chain
   * - 0 to 31, in the partitions
     - 1,178 (1,174 in chain 7 of each partition)
   * - 32 to 34, spine on ``clk``
     - 742, 742 and 740
   * - 35, spine on ``ring_clk``
     - 153

The kit's scan flops pass the chain through an inverting output, so a chain
may hand its data out inverted. The test program must take each chain's polarity from the netlist, as the project's scan shift check does for every chain.

Spare cells
-----------

Both levels carry spare cells, so that a later fix of the size seen so far can
be made in metal alone, with every cell left in its place. The spares stand in
groups at the points of a regular grid. The grid is laid over each area of
standard-cell rows, which is a rectangle of row segments with the same extent.
An area of width W and height H gets ceil(W / 20 um) x ceil(H / 20 um) groups,
one at the centre of each equal cell. Groups of an area are therefore never
more than 20 um apart in x or in y, and no group stands in an SRAM halo or over
a macro, since neither holds rows. The partition's groups come from its own
layout, so they are the same in all four instances, mirrored with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Areas of rows
     - Groups
   * - ``ce_antenna``
     - the core between the SRAM rows (117.1 x 106.9 um, 6 x 6), the strip west
       of the SRAMs and the three channels between them in each SRAM row
       (8 areas of 7.5 to 10.5 x 44.3 um, 1 x 3 each)
     - 60
   * - ``kootenay_ce``
     - the spine north and south of the channel (29.9 x 198.7 um and 29.9 x
       199.0 um, 2 x 10 each), the south band, the channel between the
       partition rows and the north band (272.5 um long, 14 groups each)
     - 82

At the top the channel between the partition rows holds the LLR pipeline and
the ring ports' cells, so it gets one row of 14 groups along its whole length.
The spine is 29.9 um wide and needs two columns, which sets most of the top's
spare area.

A group holds the kinds that the status fix of release 1.3 needed once its
logic is mapped to simple gates, all LVT at x1 or x2, in two adjacent rows
around its grid point.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - 2, 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1, 1
   * - XOR2
     - ``XOR2x1``
     - 1
   * - three-input AND, OR
     - ``AND3x1``, ``OR3x1``
     - 1, 1
   * - scan flop
     - ``SDFHx1``
     - 1
   * - tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1, 1

A group is 15 cells, 5.7 um of row in two rows and 1.55 um2. The spare area is
therefore 92.7 um2 in the partition, about 1.2% of its placed standard cells,
and 126.7 um2 at the top, about 8% of its thin logic. The worst place in the
largest grid cell (19.5 x 17.8 um, in the partition's core) is 13.2 um from
the group's point, and a cell of the group stands up to 1.5 um to the side of
it, so every row site has a spare of every kind within 15 um. That is the
limit of the spare check.

A spare that a change uses is no longer free. Most kinds stand once in a
group, so a used spare leaves its grid cell to the neighbouring groups, one
pitch away, and a change that takes one kind from two neighbouring groups
leaves the middle between them about 20 um from the next free one. After a
change the spare check takes the used spares out and holds every row site
within 30 um (one and a half pitches) of a free spare of each kind. A fix may
so draw on the groups around it, but may not empty a whole neighbourhood of a
kind.

Every spare's name starts with ``spare_`` (``spare_NNN_KIND_N``, group NNN),
and each group has its own tie nets, ``spare_NNN_lo`` and ``spare_NNN_hi``.
The inputs of NAND2 and AND3 spares are tied high and the rest low, and their
outputs are left open. The spares are fixed in place and marked dont_touch, so
that neither repair nor legalization changes them. The spare flop's D, SI and
SE are tied low, its QN is open and its clock pin is on the ungated ``clk``
net before the clock tree is built, so the tree takes it as a sink and
balances it with the others. A fix that uses a spare flop needs no clock wire.
The scan stitch and the restitch after the tree leave ``spare_*`` out, so no
spare flop is in a chain.

Data interfaces
---------------

Each partition has one solver for both CDM groups, so each FFT stream may
carry at most one RE in any two consecutive cycles. An RE in the cycle after
a taken RE of its stream is ignored and flagged, and its symbol on that
antenna is abandoned at the next ``fft_sym_start``. The next symbol at the
legal rate is estimated normally. At one RE every second cycle a 273-PRB
symbol gives ``hword_ready`` within 6,800 cycles of its first RE, and the
testbench's workload measured 6,682 cycles.

The readout latency is fixed. A request at the ``hreq_*`` pins in cycle 0 gives
its H word at the ``hword_*`` pins in cycle 6, whatever the index, against the
limit of 7. Inside it, the partition's own request path takes 3 cycles from
its ``hreq_valid`` pin to its ``hpart_data`` pin. There is no back-pressure, so
the detector may request in every cycle and takes its answers in order.

The LLR bus passes through exactly two register stages on ``clk``, both in the
east channel, so ``llr_out_*`` repeats ``llr_in_*`` two cycles later. The bus
runs on M7 over the east partitions and has no flow control of its own.

Using the views
---------------

``make handoff`` builds one folder a level under ``handoff/`` in the build
folder, from the final layout of the checkout. ``SHA256SUMS`` holds the
checksum of every file, and ``COMMIT`` names the commit that the folder was
built from (with ``-dirty`` when the checkout had changes).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout. The top's is merged with the partition's, and the SRAMs are
       empty cells, because the kit has no SRAM layout
   * - ``LEVEL.lef``
     - abstract: outline, pins and supply pins, with every routing layer
       blocked over the outline
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing of ``func`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), one cell each
   * - ``LEVEL.v``
     - netlist of the final layout, without fill. The top's holds the four
       partitions as instances of ``ce_antenna``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the final layout at each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as read on the final layout. The top's
       functional constraints hold the reset assertion's bounds and begin
       with ``set ::sta_preset_clear_arcs_enabled 1``, without which the
       timer finds no path to those bounds' registers
   * - ``LEVEL.spares.csv``
     - spare cells of the final layout, one a line below a comment line:
       name, kind, master, placement point in um as the DEF gives it,
       orientation, level, and ``yes`` where an ECO has used the cell. The
       partition's list holds its spares once, and every instance of
       ``ce_antenna`` contains them under its own instance name
   * - ``ce_antenna.*``
     - the same views of the partition, for flat timing

For placement and routing the chip needs the top's LEF and GDS. To time the
subsystem as a block it uses the Liberty of each corner. The views are written
without a driving cell on the inputs, so the chip's own drivers and wires
count once. They cover the functional mode only. The exceptions between
``clk`` and ``ring_clk`` lie inside the subsystem and touch no port path.

For flat timing the chip reads both netlists and links ``kootenay_ce``, then
reads the top's SPEF and the partition's SPEF once for each copy, with
``read_spef -path u_antN``. The three SPEF files of a level carry the same
parasitics, because the kit's extraction rules have one model, and sign-off
extracts them the same way. The constraint files place each budget at a
register of the level that lies at the mean clock arrival (``-reference_pin``),
and the committed constraints in the repository give the reasons for every
exception. Times are in ps and capacitances in fF, the units of the kit's
Liberty.

Metal-only changes
------------------

A fix made in the metal masks alone uses the spare cells of the level, as
the section Spare cells places and names them. A spare that a fix uses loses
its dont_touch and is rewired in place, and every other cell stays where it
is.

A fix's patch
~~~~~~~~~~~~~

A patch names the registers whose next state changes, their clones and the
registers that it drops, one line each:

.. code-block:: text

   rebuild u_descramble.s2_valid     # next state rebuilt from spares
   clone u_descramble.s2_valid       # a spare flop with its own copy of the cone
   move u_descramble.s2_valid u_descramble._3119_/B   # loads that the clone takes over
   dead u_descramble.seq_error       # dropped: D tied low
   bar or3                           # a kind that ran out near the change
   split u_core_reset_sync.u_bypass/Y u_readout._4587_/B   # loads moved to a new branch

Every register that the patch touches must be clocked from the free clock,
with no clock gate above it, because the spare flops sit on free leaves and
a gated register's new cone would be seen through its gate's enable only by
equivalence. The patch stage stops on a gated register. The committed
rehearsals under ``eco/rehearsal`` are examples.

A split takes a signal to far loads faster than its old tree does. The line
names an output pin and the input pins to move, and each of those loads
leaves its net, which stays on the old tree, for a new branch of buffer and
inverter spares driven from the named pin. A load keeps its polarity: the
patch stage counts the inverters between the load's net and the driver's
net, and stops if the way back passes any cell other than a buffer or an
inverter, or reaches a port or a block's pin.

The branch starts at the free buffer spare nearest the driver. Loads are
taken farthest first, and each grows a chain from the branch cell that
leaves it the fewest stages and new spares. The chain cuts its way into
equal parts of at most 60 um and takes the free ``BUFx2`` spare nearest each
cut. Where the load's polarity differs from that of the cell it starts at,
the last repeater is an ``INVx1`` spare instead, and a chain short enough to
need no repeater gets an inverter next to its load. Only the spares used
lose their dont_touch, and the rest of each group stays on its tie nets.

Flow
~~~~

``make meco-LEVEL`` runs the steps below from the level's routed base in
``build/LEVEL`` and writes everything into ``build/meco/LEVEL``. Every patch
set has its own folder in the same form:

.. list-table::
   :header-rows: 1

   * - Patch set
     - Patch file
     - Target
     - Folder
   * - rehearsals of release 1.4
     - ``eco/rehearsal/LEVEL.txt``
     - ``meco-LEVEL``
     - ``build/meco/LEVEL``
   * - split rehearsal of the top
     - ``eco/rehearsal/kootenay_ce_split.txt``
     - ``meco-split-kootenay_ce``
     - ``build/split/kootenay_ce``

``make meco-split-checks`` runs the flat timing, scan shift, spare check and
split check of the split set against the base partition.

The patch files name cells of release 1.4's netlists. The partition has not
changed since, so its rehearsal runs on the current base. The top of release
1.6 is laid out anew, so the top's rehearsal and split run at commit 8692f18
(release 1.4) or a97c82c (release 1.5). The core reset fix of release 1.5
(patch ``eco/reset/kootenay_ce.txt``, configuration
``signoff/kootenay_ce_reset.toml``, constraints
``constraints/kootenay_ce.reset.sdc``, target ``meco-reset-kootenay_ce``,
folder ``build/reset/kootenay_ce``) runs at a97c82c. Release 1.6 meets the
reset assertion in its own layout, so the current tree has no make rules for
that set.

#. The next-state cone of each named register is read from the base layout,
   back to registers and tie cells. It also stops at shared logic, which a
   fix reuses rather than copies: logic fed from ports or blocks alone (the
   reset's scan bypass and its tree), buffers, which drive nets too long or
   too wide for a spare, and nets of more than 24 loads. No port, block pin
   or buffered net is then rerouted on the low layers. The cones are written
   as a small Verilog module with one output per register
   (``metal_rebuild``), and a module of its own for each clone, so that the
   clone gets its own gates. For a real fix these modules come from the new
   RTL's cones instead, with the same port list.
#. Each module is synthesized with only the nine gate kinds of a group
   allowed, in their LVT views, less the kinds that the patch bars.
#. Each patch gate takes the nearest free spare of its kind to where its
   inputs and loads pull it, and each clone the free spare flop nearest its
   moved loads. The spare loses its dont_touch and is rewired: cone inputs
   to the existing nets (the nearest copy behind repair buffers), internal
   nets new, and each register's D to its cone. The gate that drives a D is
   taken next to its register, since a weak spare at the end of a long wire
   breaks the slew limit there. A gate whose nearest free spare lies more
   than 40 um from its place stops the stage, and the patch then bars that
   kind (``bar aoi21``), so that synthesis builds the cone from others. A
   clone's SE joins the scan enable of its leaf's chain, and it is stitched
   between two flops of that leaf whose scan path runs directly. Gates of the old cones that drive
   nothing afterwards are cut from their nets and tied to the nearest tie-low
   net where they stand.
#. The splits are built as described above. The patch stage then chooses
   the route layers: M2 and M3 for a patch without splits or with branches
   that reach no farther than 40 um, M2 to M5 up to 100 um and M2 to M7
   beyond (M2 to M6 in the partition).
#. The changed nets are routed in a scratch session read from the patched
   DEF, in which every other net is held as special wiring with its own
   shapes, so that the router can neither move nor rip it up. The router is
   limited to the chosen layers, and only the changed nets' wiring is
   spliced back into the patched DEF.
#. The final stage reads the spliced DEF, gives the free spares back their
   dont_touch, checks the wiring for opens and writes the database, DEF,
   netlist without fill, SPEF and GDS as the flow's final stage does. A
   compare with the base DEF fails if any cell was added, moved, resized or
   removed, or if a net that the patch did not change was rerouted. For a
   patch with splits, the split check reads both DEFs and fails unless every
   named load is on a branch of spares from its driver, with the polarity
   it had on the base, and no part of a branch is longer than 60 um.
   ``make meco-split-negative`` shows it failing on the split rehearsal with
   its inverted load moved to its inverter's input, and on a load outside
   its driver's tree.

Each level's rehearsal runs the whole flow in under a minute. Note that
a new flop lengthens its chain by one and inverts it, since the scan flops
have QN only, so the test patterns must be generated again from the patched
netlist.

What stays frozen
~~~~~~~~~~~~~~~~~

Sign-off compares the patched layout with its base (``[frozen]``): ports,
pins, pin order, outline, clock tree and base layers stay as they were, and
no cell is added, removed, moved or resized. The number of rerouted nets is
bounded from the patch before the first sign-off run. The frozen layers are
those above every layer that the change reaches, which the compare prints,
so a split routed up to M7 keeps V7 and above. Because the scratch
route holds every other net, it equals the changed nets: those whose pins
changed, the new ones among them, and the outputs of dead gates.

Masks
~~~~~

The cells, fill and taps do not move, so the base layers are kept, the
cells' own M1 shapes with them. A change still reaches every routing layer
that its changed nets used before, because their old wires are taken out
whole. The tie nets
of the spare groups run on M1 to M4, and leaf nets of the logic reach M5 and
M6, so the rehearsals changed these masks:

.. list-table::
   :header-rows: 1

   * - Change
     - New wiring
     - Masks changed
     - Masks kept
   * - ``ce_antenna`` rehearsal
     - M1 to M3, V1 and V2
     - M1 to M6, V1 to V5
     - V6 and above
   * - ``kootenay_ce`` rehearsal
     - M1 to M3, V1 and V2
     - M1 to M7, V1 to V6
     - V7 and above
   * - ``kootenay_ce`` split rehearsal
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
     - V7 and above
   * - ``kootenay_ce`` core reset fix
     - M1 to M6, V1 to V5
     - M1 to M6, V1 to V5
     - V6 and above

At the top one input of the rehearsal's cones, an 18-load net of the readout
routed on M6 and M7, gains a spare's pin and is routed again whole, which
takes M7 and V6 into the change. A fix that keeps to nets routed on low
layers, and to spares whose tie nets stay on M1 to M3, changes fewer masks.
The branches of a split run 100 um and more, so their route may climb to
M7, and the router took M6 and M7 for the longest parts. The compare prints
the changed layers of every run, and the figures above are those of the
runs on the release 1.4 base.

Estimates
---------

The kit's SRAM, ``fakeram_256x64``, has one timing view, at the typical corner,
and no layout. The flow and sign-off use that view at every corner and derate
the SRAM's delays by 10% either way. Figures that rest on it are estimates:
the partition's slack on paths into and out of the SRAMs, its power and drop
with 2 mW counted in each SRAM, and the top's drop, which carries the
partitions' power. The port timing of both levels does not pass through an
SRAM, since every port is registered, so the Liberty views' port arcs are not
estimates. The chip team must merge the memory's own layout into the empty
SRAM cells and time it by its own views.
