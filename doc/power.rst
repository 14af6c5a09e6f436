Power
=====

The design has one supply, VDD, and one ground, VSS. Power comes in through
bumps over the whole die and spreads through a dense M8 and M9 mesh at the
top, M7 straps down to the partitions, and each partition's own M5 and M6
straps and M1 and M2 rails. Most of the dynamic power is saved by clock
gating (see the clocking page) and by enabling each SRAM only in the
cycles in which it is accessed.

Grid
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - bumps
     - 50 um pitch over the whole die, VDD and VSS alternating, which is 35
       sites on a 350 x 250 um die. Each bump is modelled as its pad
       footprint, a group of source points on the M9 straps under the pad,
       and not as one point.
   * - M9, M8
     - VDD and VSS straps, vertical on M9 and horizontal on M8, about every
       10 um for each net. The straps are at most 2 um wide and M9 is thin,
       so the mesh has to be dense to spread the bump current.
   * - M7
     - Straps at the top, down to the partitions' power pins on M6 and to
       the column and the east strip.
   * - M6, M5
     - Straps in every partition and in the top's rows. M5 straps cross the
       SRAMs and connect their M4 supply pins. Over the bank row the M6
       straps are at a wide pitch and take at most 15% of the M6 tracks
       there, which leaves room for the write bus.
   * - M2, M1
     - Standard-cell rails.

IR drop
-------

Static drop must be at most 3% of the supply on each rail at 1.25 times
full-load power. Static drop scales with current, so this is 2.4% at
full-load power. The drops of the two levels add, so the limit is shared out
as 1.8% from the bumps to the partitions' power pins and the top's cells,
and 0.6% from a partition's pins to its cells. Both levels are analysed on
the activity of the full-load workload (four antennas, comb 2, 216 PRBs,
repetitions back to back).

SRAM power
----------

The SRAMs' power for IR analysis is fixed as follows. The energy per
access cycle follows from the power at 1.41 GHz.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Count
     - Accessed every cycle
     - Energy per access cycle
     - Disabled
   * - ``fakeregfile_128x64`` (bank)
     - 48
     - 2.0 mW
     - 1.42 pJ
     - 0.05 mW
   * - ``fakeram_256x128`` (``cfg_ram``)
     - 1
     - 1.6 mW
     - 1.13 pJ
     - 0.05 mW
   * - ``fakeram_256x64`` (``rec_ram``)
     - 1
     - 1.0 mW
     - 0.71 pJ
     - 0.05 mW

If every SRAM were accessed in every cycle, the SRAMs would draw 98.6 mW
in total. The shipped Liberty views of these SRAMs give about 3.8 times the
figures above, which would misstate the SRAMs' share of the IR drop. The
build therefore writes run-time copies of the views, scaled so that their
clock energy and leakage give the figures of the table. The copies are kept
outside the repository, and the sign-off configuration names them. Every
power and IR figure that rests on these views, or on the abstract and
typical-only SRAM models, is an estimate and is reported as one.

Targets
-------

Standard-cell power is measured at TT from the activity of the
testbench's workload runs. All figures below are still to be measured.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Workload or source
   * - idle power, clock running
     - at most 15% of full load
     - configured, no resource active
   * - partial-load power
     - at most 35% of full load
     - ``u_ant0`` only, comb 12, 24 PRBs
   * - SLVT cells
     - at most 28% of all cells
     - final netlist of each level
   * - flops behind a clock gate
     - at least 90%
     - final netlist of each level
   * - static IR drop at full load
     - 1.8% at the top, 0.6% in a partition
     - full-load workload

In idle, only the always-on control and the tree up to the root gate run,
so the idle share is set mainly by the ungated flops and the clock tree.
In the partial workload, three partitions and their broadcast copies are
stopped, and the active partition's lanes and banks run only in the cycles
in which they have work.
