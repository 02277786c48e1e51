First layout of both levels
===========================

Run: the partition with the block solver (commit a650436) through the whole
flow to GDS, then its abstract and timing views, then the top on those views.
Each level took a few minutes at eight threads.

The partition closed at its first run. Setup was 119 ps short at placement,
where the flow has not yet sized anything, and met after the clock tree and
its repair.

.. list-table:: ``ce_antenna``
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - SLVT
   * - global placement
     - -102.9
     - -395
     - +10.9
     - 62,466
     - 56.6%
     - 17.3%
   * - clock tree
     - +10.9
     - 0
     - +14.9
     - 68,558
     - 58.5%
     - 21.6%
   * - global route (overflow 0)
     - +10.8
     - 0
     - +14.5
     - 69,624
     - 58.7%
     - 21.3%
   * - final (0 router violations)
     - +18.7
     - 0
     - +10.3
     - 69,624
     - 58.7%
     - 21.3%

The outline came out at 129.3 x 214.4 um, a 3:5 rectangle, from the
synthesized area at 53% starting utilization. It is larger than the plan's
103 x 172 um because the partition has 59,946 cells against the 26,000
estimated (see the first synthesis).

The top missed setup by 22 ps after routing, all of it on scan outputs:

::

   Startpoint: u_ant0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[4] (output port clocked by clk)
                                   -22.22   slack (VIOLATED)

The functional SDC had given the chains the 450 ps output budget of the other
south-edge ports, although nothing samples them in functional mode. They now
have the whole period in functional mode, and the shift mode keeps the scan
budgets of the specification. The next run met with 13.3 ps to spare.

.. list-table:: ``kootenay_ce``
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - scan outputs at 450 ps
     - -22.2
     - -70.0
     - +1.1
     - 0
     - 0
   * - scan outputs free in functional mode
     - +13.3
     - 0
     - +13.6
     - 0
     - 0

The first whole sign-off run of the partition on this layout failed hold in
shift mode at the fast corner by 3.9 ps, from ``scan_in[6]`` to the first
flop of its chain, because the flow repaired hold with the functional SDC
only, where the scan inputs arrive 20 ps later. Its other results are in the
sign-off record.
