p01, p02: synthesis derate for the partition's long wires
=========================================================

The first placement of ``prs_antenna`` (p01) missed 709 ps by 119 ps at the
slow corner, with 5% derates and 20 ps of setup uncertainty, before any
clock tree. Every failing endpoint was a Booth digit register in a lane, fed
from the edge registers of the broadcast cosine and sine:

.. code-block:: text

   step_sin[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        106.6  106.6
   load_slew4378/Y (BUFx3_ASAP7_75t_R)                  96.8  203.5
   _063378_/CON (FAx1_ASAP7_75t_SL)                     25.5  297.3
   ... 12 MAJx2 carry cells ...
   g_lane[3].u_lane.dig_smc[24]$_DFF_P_/D                     771.2
   slack (VIOLATED)                                          -119.3

Two causes stand out. The edge register sits at the west pins and the lane
about 150 um away, so the first 200 ps go to the wire. Synthesis, which saw
the clock met by 2 ps on its own wire estimate, had built the 17-bit
difference ``sin - cos`` as a ripple of carry cells to save area.

Synthesis now builds for a late derate of 1.10, 5% above the layout's, which
leaves room for wires that its estimate misses. Placement p02 used the same
floorplan and RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis late derate
     - Cells
     - Area (um2)
     - Placed WNS (ps)
     - TNS (ps)
   * - p01
     - 1.05 (from the SDC)
     - 52,031
     - 10,836
     - -119.3
     - -1,995
   * - p02
     - 1.10
     - 52,344
     - 10,892
     - -0.8
     - -0.8

The RTL changed between later runs and the same path came back at -77 ps in
p03, so the derate alone does not hold this path. Run p04 adds setup repair
in placement. The lanes also stood in the bank row rather than in the west
third, which p08 addresses.
