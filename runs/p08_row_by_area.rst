p08 to p10: bank row placed from the units' areas
=================================================

Up to p07 the bank row started at one third of the core width, as the plan
first drew it. Synthesis with the cells grouped by module then showed that
the ingress and the six lanes hold 5,519 um2 of the 8,228 um2 of cells (scan
flops included), which is 90% of the west third's rows. The placer had put
the lanes along the bank row instead, so the strips beside the banks carried
the lanes' multipliers as well as both buses.

The floorplan now measures the ingress and lanes, and the egress, by
instance name and gives each end the width that its cells need at the
placement density of 0.68, and at least a third and a tenth of the core.
The row now runs from 138.4 um (44% of the width) to 285.8 um, with pin
channels of 7.83 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Row start
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Overflow (tracks)
     - Tightest area
     - Die above 100%
   * - p06
     - 106.1 um
     - +17.9
     - -9.2
     - 159
     - 109%
     - 0.4%
   * - p08
     - 138.3 um
     - +18.2
     - +12.3
     - 44
     - 101%
     - 0.0%
   * - p10
     - 138.4 um
     - +13.2
     - +11.6
     - 18
     - 104%
     - 0.2%
   * - p11
     - 138.4 um
     - +18.8
     - +15.8
     - 24
     - 111%
     - 0.4%

The remaining overflow lies on M6 in the gcell columns at the pin edges of
the N-oriented banks and over bank 11, where everything bound for the egress
has to cross. In p09 a 15% reserve on M6 alone cleared all but one track,
but the router's capacity figure went to 108% with 0.6% of the die above
100%, so that was dropped as well.

Run p10 is a clean ``make flow`` on the RTL of that time (sum e4b9f64ac0d0
over ``rtl/common`` and ``rtl/antenna``). It placed 58,930 cells, taps
included, in 11,968 um2 (64% of the core), with 13.0% of the cells SLVT.
Run p11 is the same flow on a later RTL (sum a097ad6d6c28). It placed
55,662 cells besides 3,198 taps and the 12 banks, in 11,964 um2, with 10.7%
of the cells SLVT. The spread between p08, p10 and p11 (18 to 44 tracks,
101% to 111%) comes from the RTL, which changed between them.

In p11 the crowding is in the pin channel of the last pair (banks 10 and
11) and in the strip below the eastern banks, where the 256-bit read bus
runs to the egress. The routes have not yet been detailed, so the DRC
column is empty, and hold waits for the clock tree.
