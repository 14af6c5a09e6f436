t16 and t17: bad inputs of the project checks, scan capture, clean rebuild
==========================================================================

No layout changed after runs p21 and t16. The checks below ran on their
final netlists and parasitics (layouts of commit 110f8ba), with the scripts
of commits 899262e (bad inputs), 4b3c4fe (capture) and 256343e (flat
timing in the test modes).

Bad inputs
----------

Four project checks had passed on the design but had never been seen to
fail. ``make checks-bad`` now writes a faulty copy of each check's input and
passes only if the check fails on it for the expected reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``gated_flops``
     - every clock gate's enable tied to 1 in both netlists
     - fail, 0.00% of 9,606, 2,832 and 41,256 flops gated
   * - ``power_ratios``
     - the same netlists
     - fail, idle 105.2 mW (48.4%) and partial 118.4 mW (54.5%) of
       217.3 mW
   * - ``reset_xcheck``
     - the egress valid flop of the partition fed from its own output
     - fail, ``est0_valid`` to ``est3_valid`` unknown after reset
   * - ``flat_timing``
     - functional constraints with 50 ps setup and 40 ps hold uncertainty
     - fail, setup -16.2 ps at SS, hold -3.6 ps at SS and -22.4 ps at FF
   * - ``flat_timing``
     - the partition netlist with the clock input of bank 0's data gate
       tied to 0
     - fail, 128 registers without a clock edge (functional mode, SS)

.. code-block:: text

   FAIL prs_antenna alone: 0.00% of 9606 flops behind a clock gate (at least 90%)
   FAIL idle: 105.231 mW is 48.4% of full load (217.267 mW, at most 15%)
   FAIL no control output unknown for 500 clk_core cycles after rst_core_n was held for 16 clk_core and rst_reg_n for 8 clk_reg cycles
   FAIL func FF: hold WNS -22.4 ps

The open gates also leave the 44 and 18 gates' enable nets without their
pins, so ``power_ratios`` reports 388 SPEF lines that match nothing, which
is a fault of the copy and not of the check. The figures of the faulty
timing run equal the good run's less the added uncertainty (+13.8 - 30 ps,
+9.6 - 32 ps).

Scan capture
------------

The shift simulation showed that the chains load and unload, but no
capture cycle had been simulated. ``run.py --capture`` loads one pattern,
pulses one clock with ``scan_en`` low and the resets released, and checks
each flop against its D pin at the edge and each unloaded bit.

.. code-block:: text

   scan: 41161 flops on clk_core captured, 12396 of them changed and 1538 unknown
   scan: 0 load, 0 capture and 0 unload errors
   SCAN PASS: capture on clk_core
   scan: 89 flops on clk_reg captured, 43 of them changed and 0 unknown
   SCAN PASS: capture on clk_reg
   scan: 0 load, 279 capture and 279 unload errors
   SCAN FAIL: capture on clk_core

The last run is a copy with the scan enable of the 542 scheduler flops tied
to 1. The unknown captures are the bank flops behind the banks' read ports
and the two top BIST flops behind ``cfg_ram`` and ``rec_ram``. The first
version of the testbench read ``scan_out`` in the time step in which it
raised ``scan_en`` and saw 13 wrong bits at the last flop of the chains,
because the partitions gate their chain ends with ``scan_en``. It now reads
1 ns after the falling edge.

Flat timing in the test modes
-----------------------------

The flat timing check had passed all 24 mode and corner pairs on t16, but
in the shift, capture and BIST modes it timed only part of the design. The
open timer that it runs passes no rising edge through a clock gate whose
enable or test enable is held at 1. In shift and capture ``test_mode``
holds the test enable of all 194 gates at 1, and in BIST ``mbist_en``
holds the enable of 100 gate pins at 1, so the registers behind them had
no clock edge. A probe in capture mode found no path to any of three
sample registers behind gates, while the functional mode timed all three.

.. code-block:: text

   probe: u_ant0/g_bank[0].u_bank.x1_half$_DFF_P_/D
   No paths found.

The check now declares each gate pin that the case analysis holds at 1 as
rising, as soon as the constraints set the case, and fails where no rising
clock edge reaches a register. A first version released the pins only
after the whole SDC was read. It showed shift hold at -7.0 ps at FF from
``est3_ready`` into the partitions, because the SDC had already measured
the port registers' mean clock arrival without the gated registers (268.7
ps at a top flop, against 339.1 ps at the partition's capturing flop).
The layout tool's own timer was seen, on a gate and a flop alone, to time
through a gate whose test enable is held at 1, so the flow's repair in the
test modes was not affected.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Registers without a clock edge
   * - func
     - +13.8 / +180.1
     - +28.4 / +9.6
     - 0
   * - shift
     - +131.8 / +402.4
     - +28.4 / +9.6
     - 0
   * - bist
     - +13.8 / +180.1
     - +28.4 / +9.6
     - 0
   * - capture
     - +1,177.6 / +1,504.4
     - +28.4 / +9.6
     - 0

Two registers have a clock edge but no timed input. In BIST it is a bit
of the root gate's ``linger`` counter, whose next state ``mbist_en``
fixes. In capture it is the first stage of the handshake reset
synchronizer on ``clk_core``, whose asynchronous reset comes from the
``rst_reg_n`` port, which capture times on ``clk_reg``, and capture times
no path between the two clocks. With the clock of one bank's data registers stopped in a
copy of the partition netlist the check fails on 128 registers.

IR tool item
------------

``signoff run --only ir`` on the top of t16 (version 1.6d) gave the same
figures as before, 3.80% on VDD and 5.04% on VSS at the node where the
command draws each partition's power, so the item stays open.

Hand-off views
--------------

``make handoff`` wrote the views of both levels from the t16 layouts in
42 s. The top's timing models give ``est0_valid`` a clock-to-output of
681.6 ps at SS, 514.6 ps at TT and 424.5 ps at FF (smallest load), each
from a session with that corner alone, and the SS model has the 2,230
port bits of the netlist as 2,243 pins, the 13 buses counted once more.

Clean rebuild (p22, t17)
------------------------

``make signoff`` ran on a fresh clone of commit 09793c9 with an empty build
folder, in 2 h 3 min. Both final layouts came out byte for byte equal to
those of p21 and t16 (the same checksums of ``6_eco.def`` and
``7_eco.def``), and every figure repeated.

.. code-block:: text

   SIGNOFF PASS prs_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN vaduz_prs (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   flat_timing: 32 passed, 0 failed
   pass insertion delay 519.0 ps over 41263 sinks (at most 650 ps, earliest 420.6 ps)
   pass both levels (4 copies): SLVT 8.31% of 275685 cells (at most 28%)
   pass VDD: 2.180% at 1.25 times full load, at most 3% (1.744% at full load, at clkbuf_0__1989_)
   pass idle: 1.227 mW is 0.6% of full load (213.290 mW, at most 15%)
   SCAN PASS: capture on clk_core

The lock check is not applicable there, because the clone has no locked
limits beside it to compare with. The clone's ``signoff/`` limits are the
committed copies.

What was not run
----------------

* No ATPG and no fault coverage. The capture run judges one pattern a
  clock and takes each flop's D pin as given.
* No full-die DRC.
* The hand-off views were not read back into a chip-level flow.
