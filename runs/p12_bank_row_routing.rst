p12: global route of the bank row without overflow
===================================================

Run p11 placed the partition with 18.8 ps to spare, but global route left
24 tracks of overflow, and the router rated its tightest area at 111% of what
detailed routing can fill:

.. code-block:: text

   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 24 tracks; all have free tracks.
   M2 5, M3 2, M4 1, M5 1, M6 15 (total congestion by layer)
   [INFO GRT-9011] Tightest area (271.3, 31.9) (273.6, 34.2) um: 111% of what detailed routing can fill

Cause
-----

The congestion map, the overflow report and the placed units show three
sources.

The 15 tracks on M6 lie over banks 5 and 11, right beside their pin edges.
The nets there join a bank's pins to its own logic, which the placer had put
on the far side of the bank, so each of them crosses its bank on M6, the
only horizontal layer over the SRAMs. Over the eastern banks M6 carried
about 310 wires at every cut against about 326 tracks, and about 180 of them
were read data on their way to the egress.

The overflow on M2 to M5 lies in the strip below banks 5 to 7 and at the
south mouth of the last pair's channel. Lanes 4 and 5 had spread into the
strips as far as x = 174 and 210 um, and the write crossbar's 2,083 cells
sat together in the south strip, so the strips' local wiring left less room
for the buses.

A detailed route of the same kind of placement showed a third problem, which
global route does not see: 1,398 violations, 1,256 of them on M4 in the SRAM
pin columns (spacing and end-of-line against the macros' VDD and VSS rails).
The six banks whose pin column had an M5 track running through it collected
1,171 of them. The router drops a via from that track onto the 24 nm pin, and
its M4 end comes within 24 nm of the rail end.

Fix
---

Three changes went into p12.

* The floorplan sets every bank's pin column 20 to 28 nm clear of the M5
  tracks, with back-to-back banks still abutting. The floorplan check now
  measures this and failed on the p11 placement (ten of twelve banks).
* Placement holds the strips beside the bank row to 40% density while cells
  spread. The blockages are removed before repair and legalization.
* The router reserves 10% of M6 in place of 25%. Placement still reads 25% on
  every layer. Over the banks M6 carries straight wires with no pins below.

With the strip blockages alone, three placements with different placer seeds
gave 21, 20 and 51 tracks, all on M6, and the router's fill figure fell to
95 to 97%. Reserving 15% of M6 left 1 to 11 tracks, 12% left 0 or 1, and 10%
left none on four placements. A detailed route of one of these took 12 s and
ended with no violation. One of the four missed setup by 6.3 ps at global
route, so the global route step now repairs setup on the routes and routes
again, which brought that placement to +40.4 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Layers
     - Fill figure
     - Placed WNS (ps)
     - Routed WNS (ps)
     - Detailed route
   * - p11
     - 24
     - M2 to M6
     - 111%, 0.4% of the die over 100%
     - +18.8
     - +15.8
     - not run
   * - p12
     - 0
     - none
     - 122%, 3.1% over 100%
     - +18.8
     - +31.5
     - 0 violations (p13)

The congestion map (``prs_antenna_groute_congestion.png``) still shows M6
full over banks 8 to 11, so the margin there is small. The router's fill
figure rose to 122% because it now packs M6 over the last banks. That figure
has not held up against detailed routing here, but it is the one place where
a growing netlist will show first.

The read bus reaches the egress as 384 data and 48 slot wires, because
synthesis moves the slot select of the read crossbar into the egress. If
the crossbar were kept as one stage a bank along the row, as the plan draws
it, 256 wires would cross the last banks and M6 could keep its 25% reserve.
