p05 to p07: layer reserve and the placer's routing estimate
===========================================================

Global route in p04 overflowed by 206 tracks, 170 of them on M6 at the
bank row, where M2 to M4 are blocked by the SRAMs and M6 carries every bus
along the row. The router also rates each area against the tracks that
detailed routing can really fill. By that rating the tightest area, at
x = 271 um in the pin channel of the last bank pair, was at 112%, and 0.5%
of the die was above 100%. The tables below call these two figures
"tightest area" and "die above 100%".

In p05 the reserve was lowered from 25% to 30, 25, 20, 15 and 10% on M2 to
M6. Overflow fell to 3 tracks, but the router's capacity figure rose to
121%, with 9% of the die above 100%. The lower reserve only hid the demand,
so it was dropped.

In p06 placement reads the same routing layers and reserve as global route
(``flow/partition/layers.tcl``) and runs routability-driven. The placer's
estimate then rose from 0.89 to 1.06 of its target, so it spread the cells
it had packed at the channel mouths.

In p07 the keep-out around each bank was widened from 1.08 to 2.16 um, to
free the M4 pin columns. Overflow fell a little, but routed slack lost 30
ps, so it was reverted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Tightest area
     - Die above 100%
     - Routed WNS (ps)
   * - p04
     - reserve 25% on M2 to M6
     - 206
     - 112%
     - 0.5%
     - -42.6
   * - p05
     - reserve 30% to 10%
     - 3
     - 121%
     - 9.0%
     - not read
   * - p06
     - placement reads the reserve
     - 159
     - 109%
     - 0.4%
     - -9.2
   * - p07
     - keep-out 2.16 um
     - 141
     - 110%
     - 0.5%
     - -39.0
