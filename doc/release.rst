Release 1.0
===========

Release 1.0 of Vaduz-PRS is commit 70632c9: the top level ``vaduz_prs``
with four copies of the hardened partition ``prs_antenna``, on ASAP7 at
1.41 GHz. The RTL is frozen at commit a4bb66a. Commits after 70632c9 change
only the README, these pages, the run records under ``runs/``, the picture
target of the Makefile and the DRC coverage script; none of them changes a
file that the build or the sign-off reads.

Contents
--------

The release is the repository at that commit. Every view is built from it
by make; none is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Where
   * - RTL, reference model and testbench
     - ``rtl/``, ``model/``, ``tb/``, ``tests/``
   * - Constraints of each mode
     - ``constraints/``
   * - Layout flow of both levels
     - ``flow/``, ``tools/``, ``scripts/``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``
   * - Specification and notes
     - ``doc/`` (interface, partition, function, clocking, floorplan,
       power, test, integration, verification, design review)
   * - Hand-off views
     - built by ``make signoff`` in ``build/handoff``, listed with their
       checksums in ``build/handoff/MANIFEST``; the integration page says
       what each is and what it rests on

Verdicts
--------

From ``make signoff`` on a clean checkout of 70632c9, with ``build/`` empty,
and ``make release`` after it (``runs/t22_release.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - p26, whole run with the release bars
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
   * - ``vaduz_prs``
     - t23, whole run
     - SIGNOFF OPEN: 27 passed; open: ir, goals; not applicable: lock,
       frozen, antenna, rebuilt, faults
   * - ``vaduz_prs``
     - t24, whole run with the release bars
     - SIGNOFF FAIL: 27 passed; failed: ir, goals; not applicable: lock,
       frozen, antenna, rebuilt, faults. The two items are the open items
       below, which the release bars do not allow; every figure equals
       t23's.

The lock check reads as not applicable in these runs, because the clean
checkout stood outside the project's workspace, where the locked limits
lie. ``signoff lock`` in the workspace compares the same committed files
and passes.

Targets against figures
-----------------------

The README's table gives every target with its figure and the run that gave
it. In short: 3,290 cycles a resource (at most 3,888); 272,074 cells; die
area 19,058 um2 (partition, at most 19,150) and 94,255 um2 (top, at most
94,700), aspect 1.400; setup and hold met at both levels in every mode and
corner (partition +9.2 / +9.1 ps, top +13.0 / +10.5 ps, flat +16.5 /
+9.1 ps); insertion 497.6 ps and skew 78.4 ps; SLVT 8.8%; 99.6% of flops
gated; idle 0.6% and partial load 17.2% of full load; static IR 1.61% and
2.36% at 1.25 times full load (flat); coverage at least 94.3% of branches.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Reason
   * - Top ``ir`` (``signoff/pending``, tool item)
     - 3.79% (VDD), 5.02% (VSS) at one node, limit 1.8%
     - The sign-off command draws each partition's whole power (43.98 mW)
       at one M1 node at the partition's centre, where the top has no M1,
       instead of over the partition's M6 supply pins. The flat check
       ``ir_rule`` stands in: 1.61% and 2.36% at 1.25 times full load,
       within 3%.
   * - Top ``goals:die_aspect`` (``signoff/pending``, locked limit)
     - error: no figure ``width_um``
     - The locked formula ``width_um / height_um`` names figures that no run
       measures. The die's aspect is 1.400, and the project's goal on
       ``die_width_um / die_height_um`` passes within 1.39 to 1.41.
   * - DRC on the whole die
     - 17 of the partition's 192 and 208 of the top's 962 windows never
       drawn (``runs/t25_drc_windows.rst``)
     - The sign-off command checks a fifth of each die's 10 um windows a
       run; further draws with ``--seed`` reached the windows counted
       there, and the windows never drawn were not checked.
   * - Fault coverage
     - not measured
     - No ATPG has been run. The shift simulation passes on all 32 chains
       and one capture edge of each clock is simulated.

Rebuilding
----------

On a machine with the tools of ``tools/README.rst``, the ASAP7 platform
under ``$FLOW_HOME`` and the sign-off command:

.. code-block:: sh

   git checkout 70632c9
   make signoff      # layouts, sign-off of both levels, checks, scan, hand-off
   make release      # the top's run with the release bars

The README's picture is drawn by ``make gds-picture`` of a later commit
from the same GDS. ``make signoff`` on a clean checkout took two hours
(15:14 to 17:12 for p26/t23, with other runs beside it on 15 cores). The layouts of the clean
run are ``6_eco.def`` (partition, MD5 44534816...) and ``7_eco.def`` (top,
MD5 57648199...); a repeat of the top's stages gave the same top layout,
but one earlier run of the top from equal inputs did not
(``runs/p24_partition_hold.rst``), so compare a rebuild's layout with
these before taking its figures for the release's.
