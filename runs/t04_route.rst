t04, t05: tree and routing on the placed partition's abstract
==============================================================

These runs take the top through ``make route-vaduz_prs`` on the partition
abstract of that time, written from the partition's placement with ideal
clocks. Its clock pin has no internal latency, so the tree balances the top's
registers to the partition pins themselves, and the insertion delay is about
350 ps instead of the planned 550 to 650. The runs check the flow and the
layout. The tree's balance, hold at the interfaces and the enable register's
offset will change once the abstract carries the partition's own tree.

t04 placed, built the tree and routed with no overflow, and the router left
one violation.

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_1788_ inst:u_rec_ram.u_ram
   	bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

The net is ``u_cfg_ram.u_ram/rd_out[0]``, the lowest pin of the upper SRAM,
48 nm above its edge, where the two SRAMs abutted. The floorplan now leaves a
halo's height (1.08 um) between them, which is inside both halos and so holds
no rows. t05 also times the routed top on extracted wires. In t04 the final
report still used the global-route estimates, because the extraction was not
passed to the timer.

.. list-table::
   :header-rows: 1

   * - Run, stage
     - SS WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Skew (ps)
     - Insertion (ps)
     - Overflow
     - DRC
   * - t04 tree
     - +3.7
     - +28.6
     - +10.1
     - 18.0
     - 363.7
     -
     -
   * - t04 global route
     - -2.5
     - +19.5
     - +6.2
     -
     -
     - 0
     -
   * - t04 routed, estimated
     - +6.5
     - +24.5
     - +9.6
     - 18.2
     - 354.2
     - 0
     - 1
   * - t05 tree
     - +4.2
     - +11.3
     - +2.4
     - 13.2
     - 355.9
     -
     -
   * - t05 global route
     - +0.4
     - +8.1
     - +1.6
     -
     -
     - 0
     -
   * - t05 routed, extracted
     - +4.9
     - +9.9
     - +2.1
     - 17.7
     - 347.3
     - 0
     - 0

Skew and insertion delay are at SS over the top's registers, its two SRAM
clock pins and the partition pins, midway between early and late for skew
and late for insertion. The enable register of the root gate is left out.
TNS is 0 at every stage and corner above. The routed top of t05 has 30,190
cells in 3,335 um2, 40.3% of the rows, and every signal stays on M2 to M7.

With this abstract the enable register's own leaf gave the most slack (input
+62 ps, enable +94 ps), so it stayed on the balanced tree. The latch
``scan_lockup_root`` was still inserted behind it in these runs, and the tree
stage now adds it only when the register leaves its leaf. Hold repair after the tree
added 2,348 buffers, most of them on the tone inputs at FF, where the tone
bits reach the partition pins ahead of the hold time of the partition view.

The routing stage stops before detailed routing when the global route's
congestion report lists any overflow. The check was seen to fail in a scratch
run with 90% of every layer reserved, where the report listed 20,000 congested
gcells (the report's cap).

The scan shift check passed on the routed netlist with the stitched
partition copy linked in (36 chains, 1.4 s). Antenna rules are not checked in
substance, because the ASAP7 technology LEF has none. The timing of both
corners comes from one extraction model and from the layout tool's timer, and
sign-off has not been run on the routed top.
