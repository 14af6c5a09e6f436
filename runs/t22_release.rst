p25 to t24: clean rebuilds and the release runs
===============================================

Release 1.0 was built and signed off by ``make signoff`` on clean
checkouts, each a fresh clone with an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - What
   * - p25, t22
     - 390919b
     - ``make signoff``: partition SIGNOFF PASS under the release bars;
       top SIGNOFF FAIL on its record check alone (besides the two open
       items), all project checks and scan simulations pass, hand-off
       views collected
   * - p26, t23
     - 70632c9 (release 1.0)
     - ``make signoff`` again, after the top's figures were recorded from
       t22's layout
   * - t24
     - 70632c9
     - ``make release``: the top's whole run with the release bars

The record check of t22
-----------------------

The top's figures in ``runs/signoff.csv`` had been recorded from the
layout of run t21, which was placed differently from the same inputs
(``runs/p24_partition_hold.rst``). t22's wire length came out 2.5% under
t21's, outside the check's 2%:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 2.2828e+05, recorded as 2.342e+05 (within 4.68e+03)
   SIGNOFF FAIL vaduz_prs (not signed off): 26 passed; failed: record; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The figures were recorded from t22's layout (``--record`` with placement,
routing, slack and goals; commit 70632c9), and ``make signoff`` ran again
on a clean checkout of that commit. It rebuilt both layouts identical to
t22's (``6_eco.def`` MD5 44534816..., ``7_eco.def`` MD5 57648199...), and
every figure of both reports equalled t22's and p25's but the time of the
RTL simulation:

.. code-block:: text

   SIGNOFF PASS prs_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vaduz_prs (not signed off): 27 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run was made with the release bars (``--release``). The
lock check reads as not applicable because the clean checkouts stood
outside the project's workspace; ``signoff lock`` in the workspace passes
on the same files. A CI run (``.ci/run`` with an empty ``HOME``) on a clean
checkout of 25122bb, which differs from 70632c9 only in the picture target
of the Makefile and in the picture, passed in 24 minutes and rebuilt both
layouts identical to these.

The release run of the top
--------------------------

``make release`` ran the top whole with the release bars (t24) on the same
layout. Its figures equal t23's but the time of the RTL simulation, and the
two open items, which the release bars do not allow to stay open, fail:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 575 s
           fail drop/VDD: 3.7851 % (at most 1.8), 26.5 mV at u_ant0 (198.222, 228.452) [open: tool: ...]
           fail drop/VSS: 5.0207 % (at most 1.8), 35.1 mV at u_ant2 (198.202, 96.548) [open: tool: ...]
   ERROR goals        4 of 5 items passed, 0 s
           error die_aspect: this run measured no figure width_um; ...
   SIGNOFF FAIL vaduz_prs (not signed off): 27 passed; failed: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's release run is its whole run p26 of ``make signoff``:
SIGNOFF PASS.

The top's IR item
-----------------

The sign-off command's IR script for the top (``ir/VDD.tcl`` of the run)
gives each cell and each partition instance its power and lets the solver
place it:

.. code-block:: text

   set ::so::watts [list ... "u_ant0" "0.04397602260911654" "u_ant1" "0.04397602260911654" ...]
   foreach inst [$block getInsts] {
       set name [string map {\\ {}} [$inst getName]]
       if {[dict exists $::so::watts $name]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name] }
   }
   analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

The solver puts each partition's 43.98 mW on one node on M1 at the
partition's centre, where the top has no M1 (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``):

.. code-block:: text

   u_ant0,VDD,M1,198.2220,228.4520,0.673504
   u_ant1,VDD,M1,198.2220,162.5960,0.681530
   u_ant2,VDD,M1,198.2220,96.9320,0.681599
   u_ant3,VDD,M1,198.2220,31.0760,0.673986
   u_ant2,VSS,M1,198.2020,96.5480,0.035145

Those four nodes are the four worst of each rail. The worst other node of
the same solution is the top's clock buffer ``clkbuf_0__1989_``: 8.04 mV
(1.15%) on VDD and 9.99 mV (1.43%) on VSS, within the top's 1.8%. The item
stays open as a tool item, and the flat check ``ir_rule`` stands in for it:
1.288% (VDD) and 1.891% (VSS) at full load, 1.61% and 2.36% at 1.25 times,
within 3%.

Project checks and scan
-----------------------

On the final netlists and parasitics of the clean run (``make checks``,
``make shift-final``), every check passes:

.. code-block:: text

   flat_timing: 32 passed, 0 failed      (setup +16.5 ps at SS, hold +9.1 ps at FF, four modes)
   clock_tree: 7 passed, 0 failed        (insertion 497.6 ps, skew 78.4 ps, 41,263 sinks)
   vt_share: 3 passed, 0 failed          (SLVT 8.82% of 272,074 cells)
   gated_flops: 3 passed, 0 failed       (99.63% of 41,256 flops)
   floorplan_targets: 7 passed, 0 failed
   ir_rule: 2 passed, 0 failed           (1.610% VDD, 2.364% VSS at 1.25 times)
   power_ratios: 8 passed, 0 failed      (idle 0.6%, partial 17.2% of 212.6 mW)
   reset_xcheck: 1 passed, 0 failed
   SCAN PASS: 32 chains
   SCAN PASS: capture on clk_core        (41,161 flops captured, 12,529 changed)
   SCAN PASS: capture on clk_reg         (89 flops captured, 42 changed)

The runs that must fail, a cut chain segment and a capture with a stuck
scan enable, failed as they must.

Against the previous layouts (p21, t19), the flat IR figure moved from
2.18% (VDD) and 1.83% (VSS) to 1.61% and 2.36%. The worst node of both
rails is now the top's clock root buffer ``clkbuf_0__1989_``, a BUFx24,
which the new placement of the top moved from (36.1, 165.5) to
(36.4, 133.4) um. Insertion fell from 519.5 ps to 497.6 ps and
skew from 99.0 ps to 78.4 ps with the new top tree.

Figures that moved
------------------

Against the last whole runs before this release (p21 and t19; the own
checks of t18, on the layout of t19):

.. list-table::
   :header-rows: 1

   * - Figure
     - p21 / t19
     - p26 / t23
     - Why
   * - Hold buffers, one partition / top
     - 3,320 / 3,914
     - 2,762 / 4,477
     - the partition's hold repair left global routes
       (``runs/p24_partition_hold.rst``); the top then delays more of the
       paths into the partitions
   * - Cells, all levels
     - 273,713
     - 272,074
     - 1,669 fewer hold buffers over four partitions and the top
   * - Partition setup / hold
     - +8.3 / +9.6 ps
     - +9.2 / +9.1 ps
     - the same change: no hold cells from global routes on setup paths,
       and hold repaired to 0 ps on extracted wires instead of 10 ps on
       estimates
   * - Partition power
     - 44.13 mW
     - 43.98 mW
     - 558 fewer hold buffers
   * - Top cell area / wire length
     - 3,226.8 um2 / 232,925 um
     - 3,278.3 um2 / 228,280 um
     - more hold buffers, and the top placed anew on the new partition
       views
   * - Top setup / hold
     - +13.9 / +10.6 ps
     - +13.0 / +10.5 ps
     - the new top placement
   * - Flat setup / hold
     - +13.8 / +9.6 ps
     - +16.5 / +9.1 ps
     - hold is the partition's own (+9.1 ps); setup follows the new top
       placement
   * - Insertion / skew over both levels
     - 519.5 / 99.0 ps
     - 497.6 / 78.4 ps
     - the top's new tree
   * - Flat IR at 1.25 times full load
     - 2.18% / 1.83%
     - 1.61% / 2.36%
     - the worst node, the top's clock root buffer, moved (see above)

Hand-off
--------

``make handoff`` wrote 45 files with the manifest, among them the scan
chains of both levels (32 chains of 1,288 to 1,290 flops at the top, 8 of
1,200 to 1,201 in the partition), the power by level and group (full load
341.3 mW in all, of which 128.7 mW in the SRAMs), and the IR results.
