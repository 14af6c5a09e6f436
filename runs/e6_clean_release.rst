p31, t31, e6p and e6: the clean run of release 1.1
==================================================

``make signoff`` ran on a clone of release 1.1 (commit e555dfd) beside the
project's workspace, with an empty build folder, at eight threads and eight
sign-off jobs. It rebuilt release 1.0.1's layouts and the ECO, then signed
off the partition under the release bars (p31), the released top (t31), the
partition in the patched copy (e6p) and the ECO'd top (e6), and ran the
project's checks, the scan simulations of both tops and the hand-off.

Layouts
-------

Every layout and netlist came out equal to the workspace's, from which the
release's figures were taken:

.. list-table::
   :header-rows: 1

   * - File
     - MD5 (first eight digits), clean run and workspace
   * - ``prs_antenna/final.def``
     - 44534816
   * - ``vaduz_prs/7_eco.def``, ``vaduz_prs/final.def``
     - 57648199
   * - ``vaduz_prs_eco/final.def``
     - 2e2006c9
   * - ``prs_antenna/synth.v``, ``vaduz_prs/synth.v``,
       ``vaduz_prs_eco/synth.v``
     - df4ced0e, e150479c, 981a8a96

The three GDS files have the same records as the workspace's, the write
dates of the library and its structures aside.

Verdicts
--------

.. code-block:: text

   p31  SIGNOFF PASS prs_antenna: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   t31  SIGNOFF OPEN vaduz_prs (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   e6p  SIGNOFF PASS prs_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   e6   SIGNOFF OPEN vaduz_prs_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults

p31 ran with ``--release``. In e6 the frozen start and the ECO's goals
pass, and every recorded figure repeats:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 90 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=3299.8 wire_length_um=2.3046e+05 power_mw=185.48 period_ns=0.709 setup_slack_ns=0.013038 hold_slack_ns=0.010751 ...

The lock check ran and passed in p31 and t31, whose clone stood beside the
locked limits. In the patched copy (e6p, e6) it reads as not applicable, as
in runs e3p and e3, because the copy does not stand beside them.

The ``ir`` item is the tool item of ``signoff/pending``. It was tried again
with the command at 1.6d on the released top and gave the same figures:

.. code-block:: text

   fail drop/VDD: 3.7851 % (at most 1.8), 26.5 mV at u_ant0 (198.222, 228.452)
   fail drop/VSS: 5.0207 % (at most 1.8), 35.1 mV at u_ant2 (198.202, 96.548)

Checks, scan and hand-off
-------------------------

The same ``make signoff`` then ran the project's checks on the final
netlists and parasitics of t31 and e6 (``make checks``, ``make
checks-eco``). Every check passed on both tops, and each report equals the
workspace's line for line, run times aside: flat timing (32 items),
clock tree, SLVT share, gated flops, floorplan targets, flat IR, power
ratios and the four-state reset check. The scan simulations passed on
both tops' final netlists, and each of the two bad netlists (a cut chain
segment, a stuck scan enable) failed as it must:

.. code-block:: text

   SCAN PASS: 32 chains                       (released top, longest 1,290 flops)
   scan: 41161 flops on clk_core captured, 12529 of them changed and 1537 unknown
   SCAN PASS: 32 chains                       (ECO'd top, longest 1,306 flops)
   scan: 41178 flops on clk_core captured, 12605 of them changed and 1446 unknown
   SCAN PASS: capture on clk_reg              (both tops: 89 captured, 42 changed)

``make handoff`` built ``build/handoff`` (release 1.0.1) and
``build/handoff_1.1`` (the ECO'd top with the partition's views of 1.0.1),
48 manifest lines each. Of the 45 files of ``handoff_1.1``, 27 have the
same SHA-256 as the workspace's. The other 18 differ only in what a run
writes about itself: the GDS files in their write dates, the SPEF files in
their date line, the check reports in their run times, and the sign-off
summaries in run times and in the hashes of those GDS files and reports. ``make signoff`` took 3 h 50 min and ended with
exit 0.

Testbench after the release
---------------------------

The release's testbench was run against two further mutant draws at the
top (``--seed 2`` and ``--seed 3``, runs m4 and m5 on the release
sources). Their 18 survivors were answered with checks added to six of
the twelve runs, or with the reason why no legal input shows them
(``doc/verification.rst``, ``Survivors of further draws``). The checks
change no RTL, layout or netlist, so the clean run above stands for the
design. The function checks were run again with the new testbench:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - f1
     - ``vaduz_prs``
     - design, bench, coverage (99.2% of lines, 96.9% of branches),
       mutants (29 of 30, 18 of 20) and gatesim (24 of 24) pass
   * - f2
     - ``vaduz_prs_eco``, in the patched copy
     - design, bench, coverage (99.2%, 97.1%), mutants (29 of 30, 18 of
       20) and gatesim on the synthesized and the ECO's netlist (24 of 24)
       pass
   * - f3
     - ``prs_antenna``
     - design, bench, coverage (99.5%, 94.3%), mutants (28 of 30, 20 of
       20) and gatesim (24 of 24) pass
   * - m6, m7
     - ``vaduz_prs``
     - ``--seed 2``: 25 of 30 (83%, under the 85% bar), 19 of 20;
       ``--seed 3``: 27 of 30, 17 of 20, passes
   * - m8
     - ``vaduz_prs_eco``
     - ``--seed 3`` on the patched sources: 27 of 30, 17 of 20, passes

``eco/occ_stop.patch`` was rebased on the new testbench. Its RTL, model and
case hunks are unchanged, so the patched copy synthesizes to the same
netlist and the ECO stage is not redone.

Failed or not checked
---------------------

* ``ir`` stays open on both tops, a fault of the command. The flat check
  stands in and passes.
* The second draw (``--seed 2``) stays under its bar on five survivors
  that the testbench cannot see and the command could not prove
  equivalent.
* The whole sign-off was not repeated with the new testbench. Its
  function checks were (f1 to f3, m6 to m8).
* No ATPG was run, and the hand-off views were not read back in a
  chip-level flow.
