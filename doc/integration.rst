Integration
===========

You integrate ``vaduz_prs`` as one hard macro. It contains four placed
copies of the hardened partition ``prs_antenna``, and its views already
include them. The ports, registers and their behaviour are given on the
interface page. This page lists what you receive and what the chip must
provide.

Deliverables
------------

Every view is built by make from a clean checkout, for both levels. None is
kept in the repository. ``make signoff`` builds both layouts, signs them off
and ends with ``make handoff``, which collects the views from the final
databases and the runs of that same ``make signoff``. They are in
``build/handoff``, with ``prs_antenna/`` and ``vaduz_prs/`` for each
level's views, ``test/``, ``power/`` and ``ir/`` for the results, and
``MANIFEST``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - View
     - Files
     - Contents
   * - GDS
     - ``LEVEL/final.gds``
     - Final layout, merged with the standard-cell layouts. The top's GDS
       holds the partition's. The SRAMs are the kit's abstract macros and
       have no layout of their own: their cells are empty in the GDS.
   * - LEF
     - ``LEVEL/LEVEL.lef``
     - Abstract with pins, obstructions and power pins.
   * - Liberty
     - ``LEVEL/LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model for each corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C), each written in a session that reads only
       that corner's libraries, from the functional constraints without
       the port drivers. A driving cell on the clock port would otherwise
       count into every arc. The partition's models are those that the top
       was built with, so they also leave ``scan_en`` free and time the
       scan ports.
   * - netlist
     - ``LEVEL/final.v``
     - Final Verilog netlist, with the scan chains stitched. The top's
       netlist instantiates ``prs_antenna``.
   * - SPEF
     - ``LEVEL/LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics that the sign-off run extracted from the final layout
       for each corner. The kit's extraction rules hold one set of wire
       values, so the three files carry the same parasitics; the corners
       differ in their cell libraries.
   * - SDC
     - ``LEVEL/LEVEL_MODE.sdc``
     - Constraints for each mode, ``func``, ``shift`` and ``bist``, and
       ``capture`` at the top, written by the timer from the project's
       constraints. The port budgets stand there as numbers from a
       reference register's clock pin, so these files need nothing of the
       project to be read. The partition has no capture mode of its own:
       the top's capture mode times it through its views.
   * - scan chains
     - ``test/LEVEL_scan_chains.json``, ``.csv``
     - Each chain's ports, length, inversion parity, lockup latches and
       the scan cells in shift order from ``scan_in`` to ``scan_out``, with
       each cell's clock. The top's chains run through the partitions'
       chains, and list those cells under their instance (``u_antN/...``).
       The scan cells capture ``SI`` while ``SE`` is 1 and give ``QN``.
   * - memory BIST
     - ``test/vaduz_prs_mbist_controls.json``
     - The mode pins, clocks, algorithm and the BIST registers of the
       interface page.
   * - power
     - ``power/power_groups.csv``, ``power/power_ratios.txt``
     - Power at TT on extracted wires from the simulated activity of the
       final netlists, for full load, partial load and idle, by level (the
       top's own cells and each partition copy) and by group (clock,
       sequential, combinational, macro). The groups of all levels add up
       to the timer's own group totals within 0.5%. The sign-off command's
       own power figures of each level (``power_mw`` and its groups, on the
       bench's full-load workload) stand in ``LEVEL_signoff.json``.
   * - IR
     - ``ir/ir.txt``, ``ir/ir_worst.csv``, ``ir/bumps.csv``
     - The flat static drop of both levels solved together, at full load
       and at 1.25 times full load for each rail, the worst points of each
       rail with their level, the sign-off command's figures and items of
       each level, and the bump sites.
   * - reports
     - ``LEVEL/LEVEL_signoff.json``, ``vaduz_prs/checks/``
     - Sign-off report of each level and the results of the project's own
       checks.
   * - manifest
     - ``MANIFEST``
     - Every file above with its size, SHA-256 and origin, and the commit of
       the checkout that ``make signoff`` ran on.

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

* The SRAM timing views are the kit's typical-only views, used at every
  corner with a derate of 10% on the SRAMs' cell delays (0.90 early, 1.10
  late). Every path that touches an SRAM is therefore an estimate.
* The SRAM power views carry the power of the power page, not a
  characterised figure. Every power and IR figure that includes the SRAMs is
  an estimate.
* The partition's Liberty models are timed without a driving cell on the
  clock port, so the top's clock tree drives the partition's clock pin
  directly.
* The power results and the flat IR check take the activity of a gate-level
  simulation of the testbench's workload on the final netlists, at TT.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers,
so the chip must clock its symbol buffer and estimator registers at about
the block's own insertion delay. The budgets assume a
``BUFx4_ASAP7_75t_R`` driver and a load of 4 fF at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``toneN_*``
     - west
     - ``clk_core``
     - 285 ps
     - 285 ps
   * - ``estN_*``
     - east
     - ``clk_core``
     - 320 ps
     - 320 ps
   * - ``reg_*``
     - south
     - ``clk_reg``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_*``
     - south
     - shift clock, 10 ns
     - 4 ns
     - 4 ns

The minimum delay of every budget is 0 ps. ``rst_core_n``, ``rst_reg_n``,
``test_mode`` and ``mbist_en`` have no budget, because the resets are
synchronized inside and the mode pins change only while both resets are
asserted.

Clocks and resets
-----------------

You supply ``clk_core`` at 709 ps and ``clk_reg`` at 5 ns, asynchronous to
each other, and both at 10 ns in scan shift. The block's insertion delay is
at most 650 ps and its skew at most 120 ps at SS. Both clocks must run
during either reset. The minimum reset lengths and what a reset of one
domain alone does are given on the interface page. After a core reset, you
wait for ``STATUS.ready`` before you set ``run``.

The mode pins follow these rules:

* In functional use ``test_mode``, ``scan_en`` and ``mbist_en`` are 0.
* ``test_mode`` and ``mbist_en`` change only while both resets are
  asserted.
* While ``test_mode`` is 1, ``scan_en`` may change in any cycle, with the
  resets released.
* In scan test the tester changes ``scan_en`` and both reset pins between
  1 ns and 4 ns after a clock edge, and a capture cycle pulses one of the
  two clocks only. The capture constraints time these pins so.

Symbol buffer
-------------

The symbol buffer must keep to the following:

* Send each symbol as the ``12*nprb`` subcarriers of the resource's PRB
  span, eight tones a beat, with ``toneN_last`` on the final beat.
* Set ``toneN_first`` on the first beat of the first symbol of every
  occasion.
* Send, for each occasion, the symbols of every resource that the scheduler
  runs (enabled and not muted) in table order, repetition by repetition and
  symbol by symbol.
* Send the same symbols to every enabled antenna, and nothing to an
  antenna that is disabled.
* After a core reset, restart every antenna at the first symbol of an
  occasion.

The block counts occasions from its own core reset, and the muting pattern
of each resource refers to that count. The software that loads the
resource table must keep the symbol buffer's schedule in step with it.

Estimator
---------

The estimator must accept the following:

* One grid per resource and enabled antenna, in the order in which the
  resources run, each as ``ceil(12*nprb/8)`` beats in subcarrier order with
  ``estN_last`` on the final beat.
* Grids of different antennas that leave at different times.

The record of each resource, read through the register port, gives its
index, its occasion and its framing error flags.

``estN_ready`` may drop at any time without loss, but the throughput of the
interface page holds only while it stays 1. The next resource starts only
after every antenna's grid has left, so an estimator that holds one antenna
back stalls the whole block.

Power
-----

The block takes VDD and VSS from bumps at 50 um pitch over its whole area,
alternating between the two nets. The chip's bumps must land on the M9
straps at the bump sites listed in ``ir/bumps.csv`` (114 points on VDD and
111 on VSS, in groups under each pad), which are the sources of the
block's IR analysis. M8 and M9 carry the block's power mesh (horizontal on
M8, vertical on M9), M7 takes it down to the partitions' M6 supply pins,
and the block uses every layer up to M9, so the chip routes no signal over
it. The static IR budget of the block (see the power page) starts at the
bumps. Drop in the package and bumps is outside it.

Scan and BIST
-------------

The block has 32 scan chains, 8 through each partition (``scan_in[8N+7:8N]``
for ``u_antN``), with the same numbering on ``scan_out``. Each chain starts
with a segment of the top's own flops and continues through a chain of the
partition. The chains shift at 100 MHz and are balanced to within 10% of one
length. ``test/vaduz_prs_scan_chains.json`` gives each chain's ports,
length and order of flops for a test tool; the shift simulation of the
final netlists (``make shift-final``) checks the same chains on the gates.
``scan_out`` is 0 in functional use. No ATPG has been run on the block, so
its fault coverage is not known.

Memory BIST is run through the register port in mode ``bist``, as the
interface page describes, and ``test/vaduz_prs_mbist_controls.json`` lists
its controls. It overwrites the resource table and the records.
