p03, p04: setup repair in placement
===================================

With a newer RTL, p03 placed at -77.4 ps and global route read -89.8 ps.
The worst path was again an edge register of ``bc_step_sin`` into a lane's
Booth digit register, with a weak SDFHx1 driver and a buffer on the long
wire:

.. code-block:: text

   step_sin[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         90.8   90.8
   load_slew4469/Y (BUFx3_ASAP7_75t_R)                  83.6  174.4
   ...
   g_lane[2].u_lane.dig_smc[24]$_DFF_P_/D                     732.3
   slack (VIOLATED)                                           -77.4

Timing-driven placement sizes and buffers but leaves drivers of that kind
small. Placement now runs ``repair_timing -setup`` after ``repair_design``
and before legalization. It resized 8,997 cells (7,496 by Vt), removed 213
buffers and inserted 245.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Routed WNS (ps)
     - Overflow (tracks)
     - SLVT share
   * - p03
     - -77.4
     - -1,603
     - -89.8
     - 190
     - 2% (synthesis)
   * - p04
     - +15.6
     - 0
     - -42.6
     - 206
     - 8.5%

Placement now meets the clock, but global route loses 58 ps, and 206 tracks
overflow. Runs p05 to p08 deal with the routing. Hold (-8.8 ps) is the
unrepaired figure under ideal clocks, at inputs with a minimum delay of 0,
and is left to the clock tree stage.
