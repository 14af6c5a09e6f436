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
kept in the repository. After ``make signoff``, ``make handoff`` collects
them in ``build/handoff/prs_antenna`` and ``build/handoff/vaduz_prs``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Files
     - Contents
   * - GDS
     - ``final.gds``
     - Final layout, merged with the standard-cell and SRAM layouts. The
       top's GDS holds the partition's.
   * - LEF
     - ``LEVEL.lef``
     - Abstract with pins, obstructions and power pins.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model for each corner, SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C), each written in a session of its own from
       the functional constraints without the port drivers. The
       partition's models are those that the top was built with, so they
       also leave ``scan_en`` free and time the scan ports.
   * - netlist
     - ``final.v``
     - Final Verilog netlist, with scan chains. The top's netlist
       instantiates ``prs_antenna``.
   * - SPEF
     - ``LEVEL.spef``
     - Parasitics extracted with the kit's rules, which have one set of
       wire values for every corner.
   * - SDC
     - ``LEVEL_MODE.sdc``
     - Constraints for each mode, ``func``, ``shift`` and ``bist``, and
       ``capture`` at the top, written by the timer from the project's
       constraints. The port budgets stand there as numbers from a
       reference register's clock pin, so these files need nothing of the
       project to be read.
   * - reports
     - ``LEVEL_signoff.json``, ``checks/``
     - Sign-off report with timing, power and static IR drop figures, and
       the results of the project's own checks. Power and IR figures that
       rest on the scaled SRAM views are estimates.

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
alternating between the two nets. M8 and M9 carry the block's power mesh,
and the block uses every layer up to M9, so the chip routes no signal over
it. The static IR budget of the block (see the power page) starts at the
bumps. Drop in the package and bumps is outside it.

Scan and BIST
-------------

The block has 32 scan chains, 8 through each partition (``scan_in[8N+7:8N]``
for ``u_antN``), with the same numbering on ``scan_out``. Each chain starts
with a segment of the top's own flops and continues through a chain of the
partition. The chains shift at 100 MHz and are balanced to within 10% of one
length. The chain lengths and the order of flops come with the
scan-inserted netlist. ``scan_out`` is 0 in functional use.

Memory BIST is run through the register port in mode ``bist``, as the
interface page describes. It overwrites the resource table and the records.
