t02: top scan with the east strip kept clear
=============================================

The top's flops are now swapped for scan flops in the floorplan stage, and its
four chains are stitched by location right after global placement. An earlier
trial of the same steps, on a copy of the placed top, missed 709 ps by 344 ps.
Timing-driven placement had put a broadcast flop, ``u_bcast2.bc_step_cos[71]``,
in the 5 um east strip, more than 300 um from its loads at ``u_ant2``'s west
edge, and the stitcher then ran scan hops from the column to the strip and
back. Those hops cross a partition, where no buffer can stand, so the SI pins
failed in the functional mode too, because the scan flop's setup check on SI
does not depend on ``scan_en``.

.. code-block:: text

   u_ant2/bc_step_cos[71] (prs_antenna)                   565.12  908.71 -343.59 (VIOLATED)
   u_bcast2.bc_step_cos[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 518.03  651.45 -133.41 (VIOLATED)
   u_bcast2.bc_step_cos[71]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 520.91  644.56 -123.66 (VIOLATED)

The placement stage now puts each estimate port's buffer in the strip row
nearest its pin, packed from the core edge inwards, holds these buffers in
place and covers the strip with a placement blockage for global placement.
The blockage is removed afterwards, so that repairs on the estimate paths can
still place cells there. At the end of each stage ``check_strip`` fails if a
cell that is on no estimate path lies in the strip, or if a cell of an
estimate path lies outside it. It was seen to fail both ways on copies of the
placed top, once with the root-gate enable register moved into the strip and
once with the buffer of ``est1_data[7]`` moved into the column.

.. code-block:: text

   vaduz_prs: placed 1036 estimate port buffers in the east strip
   vaduz_prs: east strip: 1036 estimate path cells, 0 others, 0 estimate path cells outside
   scan: chain 32 length 707 inverting 1 lockups 1 wire_um 1313 longest_hop_um 72
   scan: chain 33 length 707 inverting 1 lockups 0 wire_um 1153 longest_hop_um 15
   scan: chain 34 length 706 inverting 0 lockups 0 wire_um 1401 longest_hop_um 18
   scan: chain 35 length 706 inverting 0 lockups 0 wire_um 1431 longest_hop_um 41

.. list-table::
   :header-rows: 1

   * - Run
     - Scan
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Longest scan hop
   * - before scan
     - none
     - +30.3
     - 0
     - +6.3
     - none
   * - trial
     - stitched, strip open
     - -343.6
     - -626.0
     - +21.1
     - 173 um
   * - t02
     - stitched, strip blocked
     - -26.0
     - -26.0
     - +20.6
     - 72 um

All figures are at SS with 5% derates and 20 ps of setup uncertainty, on
placement estimates with ideal clocks. The only failing endpoint of t02 is
``u_sched.credit_count[0][9]``, at the end of a carry chain of ``FAx1`` cells
in the credit counter. The placement stage does no timing repair, and the
path is closed by the repair after the clock tree. Synthesis ran again for
t02 on a newer RTL, so part of the 56 ps between the run without scan and
t02 comes from the netlist.

The scan shift check passed on the netlist of the placed top with the
partition netlist of the stitched partition copy linked in: 36 chains, the
top's four of 706 and 707 flops, in 1.8 s. That partition netlist is a copy
stitched from an earlier partition placement, not the partition's final
netlist.
