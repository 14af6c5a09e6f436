s01: lane count from the first synthesis
========================================

The number of lanes per partition sets the block's size, and may be 3 to 6.
The first synthesis was run with ``LANES = 6`` on the full-size RTL while
it was being brought up, so the counts below (runs p11 and t01) name no
commit. The README's table gives the counts of a run on a commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells (taps left out)
     - Copies
   * - ``prs_antenna``
     - 52,581
     - 55,662
     - 4
   * - ``vaduz_prs`` (own logic)
     - 19,464
     - 22,881
     - 1
   * - Total
     - 229,788
     - 245,529
     -

Six lanes, the largest count allowed, give 245,529 placed cells against the
planned 270,000, 9% short. The synthesized netlist holds 4,429 cells in each
lane (``g_lane[j].u_lane``), so five lanes would take about 17,700 cells
off the four partitions and move further from the plan. ``LANES`` stays at
6. No logic is added to reach a size.

The placed figure will grow with the clock trees, hold buffers and scan
stitching of the next stages.
