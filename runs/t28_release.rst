p28, t28 and t29: the clean runs of release 1.0.1
==================================================

Release 1.0.1 (commit fae3691) copies the corrected lock, in which the aspect
goal names ``die_width_um / die_height_um``, drops the aspect's pending item
and the project's stand-in goal, and puts the partition's views into every
key of the top's flow (``runs/t26_repeatability.rst``). It changes no RTL,
constraint or layout script.

``make signoff`` ran on a clone of fae3691 beside the project's workspace,
with an empty build folder, at eight threads and eight sign-off jobs, while
DRC draws ran on other cores. ``make release`` and ``make checks-bad``
followed on the same build.

Verdicts
--------

.. code-block:: text

   p28  SIGNOFF PASS prs_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   t28  SIGNOFF OPEN vaduz_prs (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   t29  SIGNOFF FAIL vaduz_prs (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

t29 is the top's run with the release bars, which allow no open item; it
fails on ``ir`` alone, and its figures equal t28's. The lock check ran and passed in both runs, since the clone stood beside
the workspace; in 1.0's clean runs it read as not applicable. The top's
goals pass with the corrected aspect goal:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

The ``ir`` item was tried again with the command at 1.6d and gave 1.0's
figures:

.. code-block:: text

   fail drop/VDD: 3.7851 % (at most 1.8), 26.5 mV at u_ant0 (198.222, 228.452)
   fail drop/VSS: 5.0207 % (at most 1.8), 35.1 mV at u_ant2 (198.202, 96.548)

Layouts and figures
-------------------

The clean run rebuilt 1.0's layouts: ``6_eco.def`` (MD5 44534816...) and
``7_eco.def`` (MD5 57648199...) equal those of 1.0, and the GDS of each
level equals 1.0's record for record, apart from the dates in its header.
Every figure of the sign-off runs and of the project's checks equals 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (p26, t23)
     - 1.0.1 (p28, t28)
   * - Partition setup / hold
     - +9.2 / +9.1 ps
     - +9.2 / +9.1 ps
   * - Top setup / hold
     - +13.0 / +10.5 ps
     - +13.0 / +10.5 ps
   * - Flat setup at SS / hold at FF
     - +16.5 / +9.1 ps
     - +16.5 / +9.1 ps
   * - Insertion / skew
     - 497.6 / 78.4 ps
     - 497.6 / 78.4 ps
   * - Top power (sign-off)
     - 185.48 mW
     - 185.48 mW
   * - Idle / partial of full load
     - 0.6% / 17.2% of 212.6 mW
     - 0.6% / 17.2% of 212.6 mW
   * - Flat IR at 1.25 times full load
     - 1.61% / 2.36%
     - 1.61% / 2.36%
   * - Top wire length
     - 228,280 um
     - 228,280 um
   * - Cells, all levels / SLVT / gated
     - 272,074 / 8.8% / 99.6%
     - 272,074 / 8.8% / 99.6%
   * - Scan capture on ``clk_core``
     - 41,161 captured, 12,529 changed
     - 41,161 captured, 12,529 changed

The checks' bad inputs
----------------------

``make checks-bad`` on the release layouts passed: each check failed on its
bad input for the reason expected.

.. code-block:: text

   FAIL both levels (4 copies): 0.00% of 41256 flops behind a clock gate (at least 90%)
   FAIL idle: 105.328 mW is 48.6% of full load (216.605 mW, at most 15%)
   FAIL partial: 118.399 mW is 54.7% of full load (216.605 mW, at most 35%)
   FAIL no control output unknown for 500 clk_core cycles after rst_core_n was held for 16 clk_core and rst_reg_n for 8 clk_reg cycles
   FAIL func SS: setup WNS -13.5 ps
   FAIL func FF: hold WNS -22.9 ps
   FAIL func SS: a clock edge reaches every register (128 unclocked, 0 more untimed by constants or exceptions)

Against t18's figures, the flat timing check's bad constraints now give
-13.5 ps of setup and -22.9 ps of hold (-16.2 and -22.4 ps on t18's
layouts): they add 30 ps of setup and 32 ps of hold uncertainty to the
release's +16.5 and +9.1 ps. The power of the open-gate netlist moved from
217.2 to 216.6 mW with the partition's hold change (p24).

A second mutant draw
--------------------

The mutants of the sign-off runs come from the command's default draw. A
second draw at the top on the sources of fae3691
(``signoff run signoff/vaduz_prs.toml --only mutants --seed 2``) failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1206 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Control logic passed (17 of 20). The nine survivors lie in
``prs_antenna.v`` (the BIST data input), ``ingress.v`` (the flush count),
``rf_128x64.v`` (a write gate's reset term), ``mbist_cmp.v`` (its reset),
``reset_sync.v`` (the register-clock synchronizer), ``bank.v`` (a
saturation value), ``phase_gen.v`` (the lane start) and two terms of
``occasion_sched.v``. The bench has no test for them yet; they are listed
in ``doc/verification.rst``.

What was not run
----------------

No ATPG was run, so fault coverage is not measured. DRC covers the windows
that the command drew (``runs/t30_drc_windows.rst``), not the whole die.
The hand-off views were built (45 files) but not read back in a chip-level
flow.
