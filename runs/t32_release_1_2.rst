p32 and t32: release 1.2, both levels laid out again
====================================================

Release 1.2 folds the occasion stop of release 1.1 into the sources and
mends three RTL faults: the ingress took beats that no descriptor covered,
the scheduler started the next resource while the grid before it was still
leaving, and at three lanes the ingress lost comb tones. The first fault and
the third are in the partition and the second in the top, so both levels
were synthesized and laid out again from the flow's first stage, in place of
an ECO on either level.

First run of the mended RTL
---------------------------

Both levels closed routing and missed setup by a few picoseconds:

.. code-block:: text

   6_eco ss: WNS -5.4 TNS -5.4 hold WNS 21.1 TNS 0.0
   vaduz_prs: 7_eco ss WNS -1.9 TNS -1.9 hold WNS 26.6 TNS 0.0

In the partition, the hold repair of the ECO stage had put three hold
buffers and a rebuffer, 125 ps in all, on the step input
``bc_step_cos[89]``, keeping 15 ps of setup slack on estimated wires. Routed,
the path lost 20 ps. At the top the path from ``tone1_last`` missed at the
partition pin, where the partition's view asked for 31.4 ps of setup
(``tone_valid`` 1.4 ps). The mended ingress ran ``tone_last`` through the
adder of its descriptor count to ``tone_ready``.

Fixes:

* The ingress tests the count's next value for zero with ``tone_last`` as
  the last input (commit 064fced). The pin's setup became -59.9 ps.
* Hold cells of the partition's ECO stage keep 25 ps of setup slack, and a
  second round repairs on the routed wires when the first round leaves a
  miss (commit 17b00e9). In the next run the first round left hold at
  -1.1 ps on ``bc_step_sin[71]``, and the second round rerouted 52 nets and
  ended at +13.6 ps setup and +7.1 ps hold.

Slew of the mode pins' trees
----------------------------

The partition's first whole sign-off run failed its electrical check:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 471 s
           fail slew/func/SS: 16 pins over; worst load_slew9119/A 0.3551 ns (at most 0.32), g_bank[1].u_bank.u_ram._414_/A 0.3547 ns (at most 0.32)

The BIST enable's port buffer, a BUFx2 that repair may not size, drove five
pins across the bank row (36.6 fF, 34 fF of it wire), and an INVx1 of the
scan enable's tree drove nine inverters at 0.335 ns. The flow did not see
either, because every mode holds ``scan_en``, ``test_mode`` and
``mbist_en`` constant: its timer gave the INVx1's output a slew of 0. The
ECO stage now sizes each kept port buffer that drives more than 20 fF to a
BUFx6f, and repairs slew with those constants dropped from the functional
mode (commit 0e53b11). The electrical check then passed (19 of 19), with
slack at +7.6 ps setup and +2.9 ps hold in the sign-off run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e6p, e6)
     - First run
     - Release 1.2 (p32, t32)
   * - Partition setup / hold, sign-off
     - +9.2 / +9.1 ps
     - -5.4 / +9.6 ps (flow)
     - +7.6 / +2.9 ps
   * - Top setup / hold, sign-off
     - +13.0 / +10.8 ps
     - -1.9 / +8.6 ps (flow)
     - +39.3 / +10.1 ps
   * - Partition cells, synthesized
     - 55,537
     - 55,653
     - 55,653
   * - Top cells, synthesized
     - 19,350
     - 19,406
     - 19,406
   * - Cycles a resource, full load
     - 3,290
     - 2,955
     - 2,955

Verdicts
--------

Both runs were whole runs with ``--record``, which writes the figures of
``runs/signoff.csv`` that later runs are held to:

.. code-block:: text

   p32  SIGNOFF PASS prs_antenna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   t32  SIGNOFF OPEN vaduz_prs (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   t32  figures: bench_resource_cycles=2955 synth_cells=19400 die_area_um2=94255 cell_area_um2=3278.3 wire_length_um=2.2758e+05 power_mw=183.61 setup_slack_ns=0.039319 hold_slack_ns=0.01009 die_aspect=1.4
   t32  OPEN  ir           0 of 2 items passed, 763 s
          ir drop/VDD fail 3.7454 % (at most 1.8), 26.2 mV at u_ant0 (198.202, 228.452)
          ir drop/VSS fail 4.968 % (at most 1.8), 34.8 mV at u_ant2 (198.202, 96.548)

The first attempt at t32 failed its design check, because the testbench
had thirteen runs and the command takes twelve at most. The handover run
now goes after the framing run in one simulation
(``+test=framing,handover``), and t32 was run again.

The project's checks on t32's netlists and parasitics all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - 32 of 32; setup +22.7 ps at SS, hold +8.5 ps at FF, in the
       functional, shift, BIST and capture modes
   * - clock_tree
     - insertion 511.8 ps over 41,288 sinks, skew 85.7 ps at SS
   * - vt_share
     - SLVT 9.64% of 271,604 cells
   * - gated_flops
     - 41,129 of 41,281 flops (99.63%)
   * - floorplan_targets
     - partition 62.8% at start, channels 5.7 to 5.9 um
   * - ir_rule
     - 2.115% (VDD) and 1.696% (VSS) at 1.25 times full load
   * - power_ratios
     - idle 1.253 mW (0.6%) and partial 35.708 mW (17.0%) of 210.642 mW
   * - reset_xcheck
     - XCHECK PASS

The power check's first attempt could not run: its gate-level simulation
compiles the testbench with the netlists alone, where ``VADUZ_LANES`` was
not defined. The testbench now defines it as 6 when no design file does.

The scan shift passes on all 32 chains (1,289 to 1,290 flops), and the
capture of one edge passes on ``clk_core`` (41,186 flops) and ``clk_reg``
(89 flops); the cut chain and the stuck scan enable fail as they must. The
hand-off holds 45 files.

Clean run and CI
----------------

``make signoff`` on a clone of 491b7f8 beside the workspace, with an empty
build folder, at eight threads and eight sign-off jobs, ended with exit 0
in 116 minutes. Both levels' ``final.def`` (bfd6f3e4, c88d26b0) and
``synth.v`` (180d92fc, e18d79eb) equal the workspace's, and:

.. code-block:: text

   p33  SIGNOFF PASS prs_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   t33  SIGNOFF OPEN vaduz_prs (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

p33 ran with ``--release``. Both runs compared their figures with the
record and passed, and every figure equals p32's and t32's. The project's
checks gave the same reports as in the workspace, the scan simulations
passed, and the hand-off was built.

CI on a clean clone of 39d1c45 (``.ci/run`` with an empty home) passed in
1,432 s and built the same two ``final.def`` files, with 0 antenna and 0
router violations in both ECO stages and both final netlists equivalent to
the RTL.

Not run or not checked
----------------------

* DRC: each run draws a fifth of the windows (39 of the partition's 192
  and 193 of the top's 962). Further draws (``--only drc --seed``, seeds
  711 to 719 in the partition, run d2, and 701 and 702 at the top, run d1)
  reached 154 of 192 and 373 of 962 windows, with no violation. The new
  windows per partition draw fell from 27 to 4. The 38 partition windows
  never drawn hold 4,699 standard cells; 5 of the 589 top windows never
  drawn hold top cells (86), the others lie over partitions and SRAMs
  (``scripts/drc_windows.py``, ``scripts/drc_coverage.py``).
* A second mutant draw at the top (``--seed 2``, run m9) caught 25 of 30,
  under the 85% bar, with the five survivors of run m6.
* No ATPG, and no chip-level flow read the hand-off views.
