Flop inverters in synthesis
===========================

Run: the partition synthesized from commit 3a7ea40 (the RTL of release 1.0)
with the project's synthesis script and with one setting changed at a time,
each counted by the inverters whose input is a flop's QN and by what they
drive.

The kit's flops have an inverted output only, and the script keeps each
register's stored polarity as the RTL's, so that sign-off can pair registers
with the RTL. We wanted synthesis to take a flop's inverted output into the
logic that it drives. It already does so where it pays: 4,818 flops are read
through QN with no inverter. Of the 4,708 inverters behind flops, 1,650 feed
only flop D pins (copy paths, which stay under the polarity rule and would
each need a hold buffer without the inverter), 2,597 feed logic only, and the
rest feed ports and SRAM pins.

The logic-only inverters stay because of the library, not the rules. With the
fractional drive strengths barred, no inverting gate is smaller than its
non-inverting twin (``NAND2x1`` and ``AND2x2`` are both 0.087 um2, ``AOI21x1``
0.117 against ``AO21x1`` 0.087), the readers are mostly ``AO32``, ``AO332``,
``AO222``, ``OA222`` and full adders, which have no inverting twin, and no
gate has one inverted input. Dropping the polarity rule gave a netlist
identical to the cell, and a period relaxed to 1.4 ns or 3 ns left more
inverters, not fewer.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area (um2)
     - Estimated miss (ps)
     - Inverters behind flops
     - Of them feeding logic only
   * - release 1.0 script
     - 44,706
     - 12,127.4
     - 14
     - 4,708
     - 2,597
   * - without the polarity rule
     - 44,706
     - 12,127.4
     - 14
     - 4,708
     - 2,597
   * - higher effort
     - 43,950
     - 12,054.9
     - 36
     - 4,806
     - 2,691
   * - area goal
     - 44,488
     - 12,113.1
     - 15
     - 4,741
     - 2,627
   * - three tries
     - 44,335
     - 12,096.4
     - 12
     - 4,720
     - 2,607
   * - more forms
     - 44,573
     - 12,129.2
     - 14
     - 4,708
     - 2,596
   * - aggressive
     - 45,138
     - 12,144.9
     - 16
     - 4,481
     - 2,367
   * - wire price 0.5
     - 45,087
     - 12,225.4
     - 30
     - 4,299
     - 2,188
   * - registers free (polarity and names not kept)
     - 44,322
     - 12,098.7
     - 29
     - 4,695
     - 2,582

The tool's own names of these settings are in tools/README.rst. No setting
absorbs the inverters: each moves the count by a few percent either way, and
those that remove a few hundred add area or time. The script is unchanged.
At most the 2,597 logic-only inverters could go, 121 um2 or 1% of the
partition's area, so this cause is left with what limits it (the library) and
the hold buffers, which were the larger class, were taken first. Freeing the
fractional drive strengths, as a trial only, brought the logic-only inverters
to 1,833 and the area down by 465 um2, but the estimated worst slack fell to
-283 ps and the negative slack total to -217 ns, and it would break the
platform's rule, so it was not taken.

Not checked: the sign-off rtl check and equivalence were not run on these
trial netlists, since none was adopted.
