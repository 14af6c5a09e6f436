p24: hold repair of the partition on extracted wires
====================================================

Run t18 found that the top's hold repair on global routes read the top's
clock tree about 35 ps slow at FF, and moved that repair to the clock tree
stage and the extracted ECO stage (``runs/t18_top_hold.rst``). The
partition's routing stage still repaired hold on global routes, with a
10 ps margin in the functional mode and without a margin in the scan and
BIST modes. This record covers the same question for the partition and the
change that followed (commit b4278a4).

Clock tree on global routes
---------------------------

The routing stage now reports the tree on global-route parasitics before it
repairs anything, with the figures of the clock tree report that the other
stages write. For the partition of p21:

.. list-table::
   :header-rows: 1

   * - Clock ``clk_core``, FF
     - Global routes (``5_groute``)
     - Extracted, final layout (``6_eco``)
   * - Insertion delay
     - 243.9 ps
     - 214.5 ps
   * - Register arrivals
     - 201.0 to 226.6 ps
     - 182.4 to 199.9 ps
   * - Skew
     - 25.6 ps
     - 17.5 ps
   * - SRAM clock arrivals
     - 206.7 to 219.4 ps
     - 188.4 to 195.5 ps

At SS the insertion read 359.8 ps against 323.7 ps. Global routes thus read
the partition's tree about 29 ps slow at FF, and its spread 8 ps wider: the
same error as at the top. The input and output budgets count from the mean
register arrival, so the error does not cancel on the port paths, and the
wider spread shows as hold misses between registers that the extracted
layout does not have. The repair on global routes found 115 endpoints under
its margin and inserted 567 hold buffers, and the repair of the scan and
BIST modes after it another 292, which padded 554 endpoints that met hold
narrowly (``tools/README.rst``).

Change
------

The routing stage repairs slew and setup on global routes only. Hold is
repaired at the clock tree stage (placed estimates, 10 ps margin, as
before) and in the ECO stage on extracted wires, without a margin, in all
three modes. Without the earlier buffers the ECO stage found 6 endpoints
that missed hold (-2.7 ps at worst). Its first run with the change left
one path at -5.5 ps of setup once routed: the hold cells on the BIST input
``bc_bist_data``, which the estimate before routing had passed. The hold
repair of the ECO stage now keeps 15 ps of setup slack on the paths that it
delays (``-setup_margin 15``), and the path then met setup.

Results
-------

Figures of the layout tool come from the flow's stage reports, sign-off
figures from the partial sign-off runs p24 (slack, electrical and clocks,
and placement, routing, slack and goals for ``--record``) on the new
layout. ``make signoff`` on a clean checkout (run p25) rebuilt the same
partition layout (``6_eco.def`` of equal MD5) and gives the release's
figures in the README.

.. list-table::
   :header-rows: 1

   * - Figure, one partition
     - Before (p21)
     - After (p24)
   * - Hold buffers: clock tree / routing / ECO stage
     - 2,447 / 859 / 14
     - 2,447 / 0 / 315
   * - Hold buffers in all
     - 3,320
     - 2,762
   * - Cells after the ECO stage, fill and taps left out
     - 64,958
     - 64,400
   * - Timing repair buffer area (layout tool)
     - 466.8 um2
     - 414.3 um2
   * - Sign-off cell area
     - 8,983.5 um2
     - 8,930.9 um2
   * - Routed setup before the ECO stage (layout tool, SS)
     - +2.5 ps
     - +8.7 ps
   * - Setup after the ECO stage (layout tool, SS)
     - +5.2 ps
     - +8.6 ps
   * - Sign-off setup / hold
     - +8.3 ps / +9.6 ps
     - +9.2 ps / +9.1 ps
   * - Sign-off wire length
     - 372,085 um
     - 371,313 um

Power at full load is given by the whole run p25 in the README; the
partial runs did not run the bench that sets its activity.

The top was rebuilt on the new partition views. Its own hold repair put
more buffers on the paths into the partitions, whose inputs now carry less
delay of their own: 4,584 hold buffers at the top instead of 3,914, top
cell area 3,226.8 to 3,280.1 um2, sign-off setup +13.9 to +11.1 ps and hold
+10.6 to +10.5 ps (partial run t21). Over the four partitions and the top
the design has 1,562 fewer hold buffers than before.

Two layouts of the top
----------------------

The top of t21 and the top of the clean run p25/t22 differ, from the same
inputs (equal ``3_pdn.odb``, partition views and keys): the first
difference is in the global placer's timing-driven repair (115.2 um2
against 117.5 um2 of buffering in its first round; ``tools/README.rst``).
A repeat of t22's top stages gave t22's layout again. The partition's
layout came out the same in every run. The top's figures recorded from t21
(``--record``) therefore missed t22's wire length by 2.5%, and t22 failed
its record check; the figures were recorded again from t22's layout. The
released layout is that of the clean run; the top's DRC window draws of
t21's layout were stopped.
