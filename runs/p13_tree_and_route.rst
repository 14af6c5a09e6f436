p13: clock tree, detailed route and abstract of the p12 placement
==================================================================

Run p13 takes the p12 global route through the clock tree
(``flow/partition/cts.tcl``) and detailed routing (``route.tcl``), both with
the slow and fast corners loaded, and writes the abstract from the routed
database, one corner per session.

Clock tree
----------

The tree is balanced behind the 44 clock gates of the RTL, with a skew bound
of 40 ps. The SRAM clock pins hang on their own read and write gates beside
each bank, so they need no macro tree, and their arrivals fall inside the
registers' window. With the stock buffers the tree reached 452 to 476 ps at
the slow corner, 12 levels deep, because the clock pin is on the west edge
and the egress 300 um away. BUFx12f to BUFx24 SLVT buffers and clock routing
on M4 to M6 brought it to the figures below.

.. code-block:: text

   [INFO CTS-0018]     Created 328 clock buffers.
   [INFO CTS-0901]  Latency 300.4 - 324.5 ps, skew 24.1 ps, largest slew at a register 45.8 ps, wire 16602 um

After the tree the constraints are read again with ``::clock_tree_built``
set, so the port budgets count from the registers' mean arrival. Setup is
repaired first, then hold with a 10 ps margin at both corners. Of the 986
endpoints that missed hold before repair, 670 were registers behind the tone
and broadcast inputs, whose minimum delay outside the pins is 0. Hold repair
added 2,140 buffers at the tree and 583 more on the global routes.

Routing
-------

Global route again found no overflow. The router used M2 to M6 only, fixed
all its violations in three rounds (215, 4, 0) in 10 s, found no antenna
violation, and filled the rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Skew (ps)
   * - clock tree
     - SS
     - +10.5
     - +21.6
     - 340.7
     - 24.0
   * - clock tree
     - FF
     - +134.1
     - +10.2
     - 230.8
     - 31.0
   * - detailed route, extracted
     - SS
     - +14.7
     - +14.1
     - 316.8
     - 24.4
   * - detailed route, extracted
     - FF
     - +137.2
     - +6.1
     - 211.0
     - 26.4

Insertion delay is the latest arrival at a register or SRAM clock pin from
the partition's clock pin, and skew is the spread of arrivals midway between
early and late. TNS is 0 at both corners. The routed partition holds 58,749
cells besides taps, fill and banks, 12.2% of them SLVT, in 12,286 um2 (66%
of the core).

Abstract
--------

The LEF and the three Liberty views now come from ``5_route`` on extracted
wires. The slow view gives the clock pin a latency of 254 to 343 ps, and the
fast view 164 ps and more, so the top balances to the routed tree. Each view
has its own clock-to-output (est_data[0] rising: 357 ps at SS, 271 ps at TT,
223 ps at FF).

Not checked
-----------

Hold was repaired and timed in the functional mode only. The scan chains are
stitched on a copy after placement, so shift-mode hold on the real chains is
still open, and so is the BIST mode. Sign-off has not read this layout as a
whole, and no GDS has been merged from it.
