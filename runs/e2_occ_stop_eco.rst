e1 and e2: the occasion stop ECO on the released top
=====================================================

Release 1.1 adds the register ``OCC_STOP``, the sticky bit
``STATUS.stop_hit`` and ID revision 2 (``doc/interface.rst``) as an ECO on
the routed top of release 1.0.1 (``build/vaduz_prs/7_eco.odb``). The
partitions are not touched. The RTL, model, testbench and case changes are
``eco/occ_stop.patch``, which make applies to a copy of the project
(``build/eco_tree``); the copy is resynthesized as the reference for
equivalence. The edit itself is ``eco/occ_stop_eco.v``: the count, its
clock gate and the three terms that change released logic (the run clear,
the new read terms and the ID bits), written against the released
registers' inverted outputs and the released next states of ``run_q`` and
``rdata_hold[15:0]``. It is synthesized alone, and the stage
``flow/eco/occ_stop.tcl`` adds its cells to the database by query.

How the stage works
-------------------

* Every port of the edit is found by name in the start: the released
  registers' QN nets, the net that leaves the core reset synchronizer, the
  clock gate ``u_reg_port.u_gate_hold``'s test enable, and the D nets of
  ``run_q`` and ``rdata_hold[15:0]``, which move behind the edit.
* The slack into ``rdata_hold`` is read first. The tight paths start at the
  scheduler's state register, not at the SRAMs, whose paths keep 121 to
  206 ps:

  .. code-block:: text

     rdata_hold[4] before: setup slack 22.9 ps from u_sched.state[2]$_DFF_P_/QN, from the SRAMs 134.8 ps
     rdata_hold[5] before: setup slack 21.6 ps from u_sched.state[2]$_DFF_P_/QN, from the SRAMs 121.1 ps
     rdata_hold[13] before: setup slack 38.6 ps from u_sched.state[2]$_DFF_P_/QN, from the SRAMs 188.9 ps

  On a bit whose released read data ends in an inverter that drives only
  its D pin, and whose slack is under 45 ps (bits 4, 5 and 6), the term
  enters at that inverter's input through a NAND gate placed beside it,
  and the edit's OR gate for the bit is removed. The inverter stays with
  no load. On the other bits the term enters at the D pin.
* Start cells and nets are set dont_touch and start cells firm once the
  edit is connected, so that repair sizes and buffers only new cells and
  nets, and no legalization moves a start cell.
* The clock gate takes the nearest buffered ``clk_core`` net with no clock
  gate between it and the port, which is not the root-gate enable
  register's own net (``clknet_leaf_4_clk_core``, 26 um away). A query
  follows each new flop's clock back to the port and fails on the root
  gate or the early branch. Its ICGx4 (LVT) was chosen for the earliest
  clock at the flops, 454.7 ps against 419.6 ps at the leaf at SS; the
  kit's ICGx2 of the RTL gave 472 ps. The gate's output net takes the
  clock tree's rule ``CTS_NDR_0``.
* The 17 flops are scan flops, stitched nearest first between two
  ``clk_core`` members of top segment 28, which grows from 88 to 105 flops
  (its chain from 1,289 to 1,306, against 1,288 to 1,290 for the others).
  ``build/vaduz_prs_eco/reports/scan_chains.rpt`` is the start's chain
  report with them inserted, and the hand-off's chain description comes
  from it.
* Each new cell goes to the nearest free span of a row, outside the east
  strip, and only the fill under it is removed. After routing, the gaps are
  filled again with fill of other names (``FILLER_ECO_*``).
* Repair runs twice: on the placement's estimates (setup to 40 ps, then
  hold to 5 ps) and on the routed wires (hold, then setup to 15 ps). The
  settings in ``tools/eco_repair.tcl`` let repair spend area on period,
  which the edit's own counter paths needed.
* Only new nets and start nets whose pins changed lose their wires. Global
  and detailed routing are incremental.

What it took
------------

The stage was brought up on the workspace's build of release 1.0.1, with
the timing report that it writes at its end (extracted wires, every mode
and corner). Each step below fixed the cause that the paths showed:

.. list-table::
   :header-rows: 1

   * - Stage version
     - Worst setup at SS (stage report)
     - Cause and fix
   * - Edit synthesized for 709 ps, kit's ICGx2, cells at the mean of their
       loads
     - -108.9 ps at ``stop_count[12]``, -51 ps at ``rdata_hold[13]``
     - The ICGx2 drove 17 flops with a 127 ps slew and clocked them 80 ps
       after the leaf, which cost 70 hold buffers at their D pins. The read
       gates sat halfway between the registers and ``rdata_hold``. Fix:
       the gate's size is chosen by the timer (ICGx4, LVT: 35 ps after the
       leaf), the registers weigh 16 times the new neighbours in placement,
       and the edit is synthesized for 600 ps.
   * - As above
     - -68.0 ps at ``stop_count[15]`` (ten RVT stages of the count)
     - Repair stopped where area cost more than the period it gained.
       Fix: ``tools/eco_repair.tcl`` lets area count for little.
   * - As above (the layout of run e1)
     - -9.4 ps at ``rdata_hold[4]``, -6.8 ps at ``[5]``, -2.1 ps at ``[13]``
     - The new read gate at the D pin (26 ps) and the new load on
       ``u_sched.state[2]`` lengthened released paths that had 21.6 to
       38.6 ps. Fix: the term enters at the released inverter's input
       through a NAND gate beside it, where that inverter ends the read data
       (bits 4 to 6).
   * - As above, hold repaired on the routed wires
     - -2.4 ps at ``stop_count[4]`` (write path), or -1.3 ps of hold in
       shift at FF
     - Hold buffers at the new flops' D pins also lengthen the write path
       from the register port. Fix: setup is repaired to 40 ps before the
       first hold repair, and the routed round repairs hold first and setup
       after it.
   * - Final (run e2)
     - +3.9 ps at ``rdata_hold[4]`` and ``[5]``; hold +11.6 ps at FF
     - 

Run e1 signed off the third layout whole and was stopped before its
``rtl``, ``levels``, ``goals`` and ``record`` checks ended. Its slack check
found no miss, although the stage's report read -9.4 ps, and failed only
because a pending row written for those misses had nothing under it. Every
other check that ended passed, apart from the ``ir`` tool item. Run e2 signed
off the final layout with ``--record``, the first record of this
configuration, and failed only ``levels``: the partition's run that it read
had passed on release 1.0.1's RTL, and the partition's bench is the
top's, which the patch changes. The partition is now signed off again in
the patched copy (run e3p, SIGNOFF PASS), and the ECO'd top reads that run
(run e3).

The layout is the same at 4 and 8 threads (``final.def`` of equal MD5,
2e2006c9...). ``make signoff`` on a clean clone of commit 1f80a68, with an
empty build folder, rebuilt release 1.0.1's layouts and then the ECO: its
``6_eco.def`` (44534816...), ``7_eco.def`` (57648199...) and the ECO's
``final.def`` (2e2006c9...) equal the workspace's. Its partition run passed
under the release bars (p30, SIGNOFF PASS, 29 passed). The run was stopped
during the released top's sign-off, once e2 had shown the levels fault
above, and was not run again.

Sign-off of release 1.1
-----------------------

Run e3p signed off the partition whole in the patched copy: SIGNOFF PASS,
28 passed (lock not applicable beside the copy). Run e3 signed off the
ECO'd top whole, reading e3p:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN vaduz_prs_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

``frozen`` found no change in ports, pins, pin order, outline or placement.
The goals on its figures: ``cells_added`` 192 (at most 200),
``cells_moved`` 0 (at most 0) and ``nets_rerouted`` 419 (at most 600).
Every figure of e3 equals e2's.

DRC windows
-----------

Each whole run checks the windows of its default draw, and further draws
were made from the patched copy with ``--only drc --seed SEED -j 4`` (run
e4). ``scripts/eco/changed_tiles.py`` finds the tiles that hold a new cell
or a rerouted net: 35 of the top's 962 (new cells on 10 of them, rerouted
nets on all 35), in the column and the west edge of ``u_ant3``. It then
counts which of them the runs reached on this layout (a run counts only if
its report names this DEF). The whole runs e2 and e3 (the same default draw) reached 27 of them.
Twelve further draws, seeds 1101 to 1107, 1201, 1202 and 1401 to 1403 at
four threads each, brought that to 34 (run e4). Tile (0, 5), at the die's
west edge, holds one rerouted net and no new cell, and was reached by the
next draw, seed 1501 (run e5). No window of any draw had a violation:

.. code-block:: text

   build/drc_eco/1501    pass     ECO        193      26    1  window lines
   changed tiles reached: 35 of 35 (13 by unsure windows only); not reached: 0
   tile 0,5 at (0.0, 49.9) um: new cells 0, rerouted nets 1, reached by 1501
   changed_tiles: 192 new cells, 192 new nets, 227 rerouted start nets on 35 tiles; 35 reached, 0 not reached by 14 runs

From run e5 on, each draw's windows are placed on their tiles by
``scripts/drc_windows.py`` and the window files are removed, because the
files of a draw take about 1.5 GB. ``changed_tiles.py --tiles`` then reads
the placed windows instead of the files.

Before and after
----------------

Sign-off figures of the released top (t28) and of the ECO'd top (e2), and
the project's checks on both:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (t28)
     - 1.1 (e2)
   * - Setup WNS, func / shift / BIST at SS
     - +13.0 / +94.1 / +13.0 ps
     - +13.0 / +55.3 / +13.0 ps
   * - Setup WNS, func at TT / FF
     - +124.7 / +180.8 ps
     - +124.7 / +180.8 ps
   * - Hold WNS, func / shift / BIST at FF
     - +10.5 / +10.5 / +10.5 ps
     - +10.8 / +10.8 / +10.8 ps
   * - Hold WNS at SS / TT
     - +28.8 / +15.8 ps
     - +29.2 / +16.3 ps
   * - Flat setup at SS / hold at FF, every mode (own check)
     - +16.5 / +9.1 ps
     - +16.5 / +9.1 ps
   * - Clock insertion / skew over both levels (own check)
     - 497.6 / 78.4 ps over 41,263 sinks
     - 497.6 / 78.4 ps over 41,280 sinks
   * - Top's own clock latency / skew (sign-off)
     - 464.4 / 70.3 ps
     - 464.6 / 70.3 ps
   * - Power at the workload (sign-off, top)
     - 185.48 mW
     - 185.48 mW
   * - Full load, idle, partial (own check)
     - 212.6 mW, 0.6%, 17.2%
     - 212.6 mW, 0.6%, 17.2%
   * - Wire length (top)
     - 228,280 um
     - 230,458 um
   * - Cells placed (top) / all levels
     - 27,314 / 272,074
     - 27,506 / 272,266
   * - Cell area (top)
     - 3,278.3 um2
     - 3,299.8 um2
   * - Router violations / DRC in the windows drawn / LVS
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - Flat IR at 1.25 times full load (own check)
     - 1.61% / 2.36%
     - 1.61% / 2.36%

The shift mode's setup slack fell from 94.1 to 55.3 ps at SS. In scan
test the core reset reaches the registers from its port through the
synchronizer's test bypass, within the 709 ps that the reset constraints
allow, and the new count flops take that reset into their next state
through six gates and four hold buffers (34.4 ps in the stage's report, at
``stop_count[13]``).

Failed or not checked
---------------------

* The ``ir`` item stays open, as for release 1.0.1: a fault of the command
  (``signoff/pending``). The flat check stands in and passes.
* DRC covers the windows that the draws reached, which include every
  tile that the ECO changed, not the whole die.
* The frozen table lists no fill under ``except``, although fill was
  removed and put back: the command leaves fill out of its placement
  comparison, and an ``except`` entry that matches no change fails.
* The command's mutant draw holds one mutant in the new logic (caught).
  A further draw (``--seed 3``, run m3) placed none there and caught 25 of
  30 (83%, under the 85% bar); its five survivors lie in release logic.
  With the testbench checks added later, the same draw catches 27 of 30
  (run m8, ``runs/e6_clean_release.rst``).
* DRC draws 1108, 1203 and 1301 to 1304 stopped when the disk filled up
  with the window files of the draws, and are not counted; the disk was
  cleared of older builds and the draws went on.
* ``make signoff`` ran whole on a clean checkout of release 1.1 later
  (runs p31, t31, e6p and e6, ``runs/e6_clean_release.rst``).
