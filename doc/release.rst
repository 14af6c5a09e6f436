Releases
========

Release 1.2 is the current release. It holds release 1.1's occasion stop
in the sources, mends three RTL faults of release 1.1, and lays out both
levels again. Releases 1.1 and 1.0.1 are rebuilt from their own commits.

Release 1.2
-----------

Release 1.2 of Vaduz-PRS is commit 491b7f8. The commits after it change
only the README, these pages, the run records and the pictures.

Changes from 1.1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it does
   * - Occasion stop in the sources
     - The RTL, model, testbench and case changes of ``eco/occ_stop.patch``
       stand in ``rtl/``, ``model/``, ``tb/`` and ``tests/``. The register
       map, ``ID`` (0x50525302) and the behaviour at the ports are release
       1.1's.
   * - Ingress ready (partition)
     - ``tone_ready`` is 1 only while a descriptor covers the next beat. The
       ingress counts the descriptors whose symbol's final beat is still to
       come, where release 1.1 looked at its descriptor queue, which empties
       only when a symbol has been framed, a few cycles after its final beat
       was taken. Release 1.1 took up to three beats of the next symbol
       after an occasion stop, or after ``run`` was cleared in a resource's
       last symbol, and framed them later as the start of the next
       resource's.
   * - Next resource after the readout (top)
     - The scheduler leaves its select state only when the grid before has
       left every enabled antenna and its record is written. Release 1.1
       selected the next resource, copied its entry, sampled ``ant_en``
       and sent its descriptors during the readout, so a change of ``run``,
       ``NUM_RES``, the entry or ``ant_en`` made then acted one resource too
       early, and with ``run`` cleared or fewer antennas the block could
       wait for good.
   * - Gearbox below four lanes (partition)
     - At three lanes one beat's four comb tones and the tones held back
       can fill two groups. The gearbox now holds a whole group, and a beat
       waits while its tones would not fit. Release 1.1 lost a tone of comb
       2 over two PRBs or more at three lanes. Six lanes, as delivered, is
       not affected.
   * - Lane count
     - The define ``VADUZ_LANES`` sets ``LANES`` for both levels and the
       testbench (6 when it is not given), and ``make bench-lanes`` runs
       every bench run at three lanes.
   * - Layout flow
     - The partition's ECO stage sizes the kept port buffers to their
       loads, repairs slew with the mode pins' constants dropped, keeps
       25 ps of setup slack on hold cells and repairs once more on the
       routed wires when the first round leaves a miss. Both ECO stages fail
       on an antenna or router violation that ``signoff/pending`` does not
       list.
   * - CI
     - CI judges the delivered layout of both levels (slack, macros, grid,
       routing, equivalence) and runs the bench at three lanes. The release
       1.1 ECO and its equivalence left CI.

The full-load figure of release 1.1 (3,290 cycles) was not the worst that
the interface page's definition gives there: back-to-back resources took
3,322 cycles, because their first beats were taken during the readout
before. Release 1.2 takes 2,955 cycles for each of two back-to-back
full-load resources, from the first input beat to the last output beat.

Verdicts
~~~~~~~~

From the workspace's runs on the layouts of commit 491b7f8
(``runs/t32_release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - p32, whole run with ``--record``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (recorded)
   * - ``vaduz_prs``
     - t32, whole run with ``--record``
     - SIGNOFF OPEN: 28 passed; open: ir; not applicable: frozen, antenna,
       rebuilt, faults, record (recorded)

``make signoff`` on a clean clone of 491b7f8 beside the workspace, with an
empty build folder, rebuilt both layouts equal to the workspace's (the same
``final.def`` and ``synth.v`` at both levels) and gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - p33, whole run with the release bars
     - SIGNOFF PASS: 29 passed (record among them); not applicable:
       frozen, antenna, rebuilt, levels, faults
   * - ``vaduz_prs``
     - t33, whole run
     - SIGNOFF OPEN: 29 passed (record among them); open: ir; not
       applicable: frozen, antenna, rebuilt, faults

Every figure of p33 and t33 equals p32's and t32's.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Reason
   * - Top ``ir`` (``signoff/pending``, tool item)
     - 3.75% (VDD), 4.97% (VSS) at one node, limit 1.8%
     - As in releases 1.0.1 and 1.1: the command draws each partition's
       whole power at one M1 node at the partition's centre, where the top
       has no M1. The flat check ``ir_rule`` stands in and passes (2.12%
       and 1.70% at 1.25 times full load).
   * - Mutants of a second draw
     - 25 of 30 (83%, bar 85%) with ``--seed 2`` at the top (run m9)
     - The same five survivors as with release 1.1's sources (run m6),
       argued unobservable at the ports in ``doc/verification.rst``. The
       sign-off runs' own draws pass.
   * - DRC windows
     - 154 of the partition's 192 and 373 of the top's 962 windows checked
     - The layouts are new, so the draws of earlier releases do not carry
       over. Ten draws in the partition and three at the top (runs p32,
       t32, d1, d2) found no violation. The 38 partition windows never
       drawn hold 4,699 standard cells, and 5 of the 589 top windows never
       drawn hold top cells (86). No full-die run was made.
   * - Fault coverage, hand-off views in a chip flow
     - not measured, not read back
     - As for release 1.0.1.

Rebuilding
~~~~~~~~~~

From a checkout that stands beside the workspace holding the locked limits:

.. code-block:: sh

   git checkout 491b7f8
   make signoff      # both layouts, sign-off of the partition and the top, checks, scan, hand-off
   make release      # the top's run with the release bars, which fails on the ir item

Release 1.1
-----------

Release 1.1 of Vaduz-PRS is commit e555dfd. It adds the register
``OCC_STOP`` (0x001C), the sticky bit ``STATUS[4]`` (``stop_hit``) and ID
revision 2 (0x50525302) to the top level ``vaduz_prs``, as given in
``doc/interface.rst``. The four ``prs_antenna`` partitions, their layout and
their views are release 1.0.1's. The commits after e555dfd add checks to
the testbench for the survivors of two further mutant draws, rebase
``eco/occ_stop.patch`` on them (its RTL, model and cases unchanged), and
change the README, these pages and the run records. No RTL, constraint,
layout script or layout of either release changes.

How it is built
~~~~~~~~~~~~~~~

At commit e555dfd (and up to ee6be01), release 1.0.1's RTL, scripts and
databases are unchanged, and make rebuilds them. The RTL, model, testbench
and case changes are ``eco/occ_stop.patch``, which make applies to a copy
of the project (``build/eco_tree``); that copy is resynthesized as the reference for
equivalence, and the ECO's sign-off, checks and simulations run in it. The
ECO is the stage ``flow/eco/occ_stop.tcl`` on the top's routed database of
1.0.1 (``build/vaduz_prs/7_eco.odb``). It adds the synthesized edit
``eco/occ_stop_eco.v`` by query: 17 scan flops and their own clock gate on
the ungated ``clk_core`` branch, and the logic that counts, clears ``run``
and adds the new read terms. Start cells and nets are held dont_touch and
firm, fill is removed only where a new cell goes and put back after
routing, and routing is incremental. ``runs/e2_occ_stop_eco.rst`` records
the stage and its figures.

.. list-table::
   :header-rows: 1

   * - Change to the released top
     - Count (run e2)
   * - Cells added
     - 192: 17 scan flops, one clock gate (ICGx4), 124 logic cells of the
       edit (three of them NAND gates that take the place of released
       inverters on bits 4 to 6 of the read data) and 50 hold buffers
   * - Start cells moved, removed or resized
     - 0
   * - Fill cells removed under new cells / put back
     - 800 / 70
   * - Nets rerouted (sign-off figure)
     - 419: 192 new nets, 65 start nets that gained or lost a pin, and
       nets that the router moved aside
   * - Scan
     - top segment 28 grows from 88 to 105 flops (chain of 1,306 flops,
       the others 1,288 to 1,290)

Verdicts
~~~~~~~~

``make signoff`` on a clean checkout of e555dfd, with an empty build folder
(``runs/e6_clean_release.rst``), rebuilt release 1.0.1's layouts and the
ECO equal to the workspace's and gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - p31, with the release bars
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``vaduz_prs`` (release 1.0.1)
     - t31
     - SIGNOFF OPEN: 29 passed; open: ir; not applicable: frozen, antenna,
       rebuilt, faults
   * - ``prs_antenna``
     - e6p, in the patched copy
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults
   * - ``vaduz_prs_eco``
     - e6, in the patched copy, reading e6p
     - SIGNOFF OPEN: 29 passed (frozen, levels, goals and record among
       them); open: ir; not applicable: lock, antenna, rebuilt, faults

The earlier runs in the workspace on the same layouts, in the patched copy
(``runs/e2_occ_stop_eco.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - e3p, whole run in the patched copy
     - SIGNOFF PASS: 28 passed; not applicable: lock (no locked limits
       beside the copy), frozen, antenna, rebuilt, levels, faults
   * - ``vaduz_prs_eco``
     - e3, whole run in the patched copy, reading e3p
     - SIGNOFF OPEN: 29 passed (frozen, levels, goals and record among
       them); open: ir; not applicable: lock, antenna, rebuilt, faults
   * - ``vaduz_prs_eco``
     - e2, whole run with ``--record``, reading release 1.0.1's partition
       run
     - SIGNOFF FAIL: 27 passed; failed: levels (the partition's run had
       passed on release 1.0.1's RTL); open: ir; not applicable: lock,
       antenna, rebuilt, faults, record (first record)

The lock check reads as not applicable in the patched copy, because the
locked limits stand beside the workspace, not beside the copy. The copy's
``signoff/`` holds the same locked files, and the partition's run p30 on a
clean clone beside the workspace ran and passed the lock check.

The project's checks on the ECO'd top (``make checks-eco``, on e2's
netlists and parasitics, and again on e6's in the clean run, with equal
reports) all pass: flat timing (32 items), clock tree,
SLVT share, gated flops, floorplan targets, flat IR, power ratios and the
four-state reset check. The scan shift passes on all 32 chains and the
capture of one edge of each clock passes (``make shift-eco capture-eco``).

The command checks a fifth of the die's DRC windows in a run. The ECO's
cells and rerouted nets lie on 35 of the top's 962 tiles
(``scripts/eco/changed_tiles.py``). Run e3 and thirteen further draws
(runs e4 and e5) reached all 35, with no violation in any window.

Targets against figures
~~~~~~~~~~~~~~~~~~~~~~~

The README's table gives every target with the figures of both releases
and the runs that gave them. In short, for the ECO'd top (run e2): setup
+13.0 ps and hold +10.8 ps in every mode and corner (1.0.1: +13.0 and
+10.5 ps); flat +16.5 ps at SS and +9.1 ps at FF over both levels;
insertion 497.6 ps and skew 78.4 ps; SLVT 8.8% of 272,266 cells; 99.6% of
flops gated; idle 0.6% and partial load 17.2% of full load; static IR 1.61%
and 2.36% at 1.25 times full load (flat); power 185.48 mW at the workload;
230,458 um of wire (1.0.1: 228,280 um); 3,290 cycles a resource; coverage
99.2% of lines and 96.9% of branches.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Reason
   * - ECO'd top ``ir`` (``signoff/pending``, tool item)
     - 3.79% (VDD), 5.02% (VSS) at one node, limit 1.8%
     - As in release 1.0.1: the command draws each partition's whole power
       at one M1 node at the partition's centre, where the top has no M1.
       The flat check ``ir_rule`` stands in and passes on the ECO'd top.
   * - Mutants of the new logic
     - one mutant of the command's draw lies there (caught)
     - The command draws over the whole design and cannot be aimed at the
       changed units. A further draw (``--seed 3``, run m3) placed none
       there and caught 25 of 30 (83%, bar 85%); its survivors lie in
       release logic. With the checks added after the release, the same
       draw catches 27 of 30 (run m8, ``doc/verification.rst``).
   * - Fault coverage, hand-off views in a chip flow, second mutant draw
     - as for release 1.0.1
     - See the open items of release 1.0.1 below.

Rebuilding
~~~~~~~~~~

From a checkout that stands beside the workspace holding the locked limits:

.. code-block:: sh

   git checkout e555dfd
   make signoff      # 1.0.1's layouts, the ECO, sign-off of the partition and both tops, checks, scan, hand-off
   make release      # the released top's run with the release bars

The hand-off views of release 1.1 are built in ``build/handoff_1.1`` (the
top's from the ECO's database, the partition's those of 1.0.1), and those
of 1.0.1 in ``build/handoff``.

Release 1.0.1
-------------

Release 1.0.1 of Vaduz-PRS is commit fae3691: the top level ``vaduz_prs``
with four copies of the hardened partition ``prs_antenna``, on ASAP7 at
1.41 GHz. The RTL is frozen at commit a4bb66a. Release 1.0.1 changes no RTL,
constraint, layout script or layout of release 1.0 (commit 70632c9). The
commits after fae3691 add release 1.1 and testbench checks, and change no
RTL, constraint, layout script or layout of release 1.0.1.

Changes from 1.0
~~~~~~~~~~~~~~~~

* The locked aspect goal ``die_aspect`` now names the figures that the
  sign-off command measures (``die_width_um / die_height_um``). Its pending
  item and the project's stand-in goal ``die_width_over_height`` are gone,
  and the goal passes at the top (1.400, within 1.39 to 1.41).
* Every stage key of the top's flow holds the partition's abstract and
  its SS and FF timing views (``flow/top.mk``). The placement key left them
  out, so a build folder could keep a top placement made with an earlier
  partition's views, as run t21 did (``runs/t26_repeatability.rst``). A
  build from an empty folder gives the same layout as before.
* The checks' bad inputs were run on the release layouts. DRC windows
  were drawn further, in the partition until the draws stopped reaching
  new ones and at the top until this release was made. The top's
  placement and clock tree were rebuilt twice from empty build folders
  with equal results.

No figure moved from 1.0: the layouts are equal to 1.0's (the same
``6_eco.def`` and ``7_eco.def``, and GDS equal apart from their dates), and
every figure of the sign-off runs and the project's checks equals 1.0's.

Contents
~~~~~~~~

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
~~~~~~~~

From ``make signoff`` on a clean checkout of fae3691 beside the project's
workspace, with ``build/`` empty, and ``make release`` after it
(``runs/t28_release.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``prs_antenna``
     - p28, whole run with the release bars
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - ``vaduz_prs``
     - t28, whole run
     - SIGNOFF OPEN: 29 passed; open: ir; not applicable: frozen, antenna,
       rebuilt, faults
   * - ``vaduz_prs``
     - t29, whole run with the release bars
     - SIGNOFF FAIL: 29 passed; failed: ir; not applicable: frozen,
       antenna, rebuilt, faults. The ``ir`` item is the open item below,
       which the release bars do not allow; every figure equals t28's.

The lock check now runs in both levels' runs and passes, because the
clean checkout stood beside the workspace that holds the locked limits (in
1.0 it stood outside and read as not applicable).

Targets against figures
~~~~~~~~~~~~~~~~~~~~~~~

The README's table gives every target with its figure and the run that gave
it. In short: 3,290 cycles a resource (at most 3,888); 272,074 cells; die
area 19,058 um2 (partition, at most 19,150) and 94,255 um2 (top, at most
94,700), aspect 1.400; setup and hold met at both levels in every mode and
corner (partition +9.2 / +9.1 ps, top +13.0 / +10.5 ps, flat +16.5 /
+9.1 ps); insertion 497.6 ps and skew 78.4 ps; SLVT 8.8%; 99.6% of flops
gated; idle 0.6% and partial load 17.2% of full load; static IR 1.61% and
2.36% at 1.25 times full load (flat); coverage at least 94.3% of branches.

Open items
~~~~~~~~~~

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
   * - DRC windows never checked
     - 12 of the partition's 192 and 20 of the top's 962 windows never
       drawn
     - The sign-off command checks a fifth of each die's 10 um windows a
       run, and further draws with ``--seed`` favour windows with more
       layout in them. In the partition the draws went on until 11 in a row
       reached no new window; the 12 left lie under the SRAM banks, two of
       them with 47 and 42 standard cells. At the top they were stopped
       for this release while each still reached up to two new windows;
       the 20 left lie over the partitions and SRAMs and hold no top cell
       (``runs/t30_drc_windows.rst``). The windows never drawn were not
       checked, and no full-die run was made.
   * - Fault coverage
     - not measured
     - No ATPG has been run. The shift simulation passes on all 32 chains
       and one capture edge of each clock is simulated.
   * - Mutants of a second draw
     - 24 of 30 caught (80%, bar 85%) with ``--seed 2`` at the top; 25 of
       30 with the checks added after release 1.1
     - The sign-off runs' own draw passes. Of the nine survivors of the
       second draw, three are now caught (run m6). The other six, five of
       them in the whole-design draw, change no output that the interface
       defines under a legal input (``doc/verification.rst``), and the
       command could not prove them equivalent on a design of this size.
   * - Hand-off views in a chip flow
     - not read back
     - The views are built and listed in the manifest, but no chip-level
       flow has read them.

Rebuilding
~~~~~~~~~~

On a machine with the tools of ``tools/README.rst``, the ASAP7 platform
under ``$FLOW_HOME`` and the sign-off command, from a checkout that stands
beside the workspace holding the locked limits:

.. code-block:: sh

   git checkout fae3691
   make signoff      # layouts, sign-off of both levels, checks, scan, hand-off
   make release      # the top's run with the release bars
   make checks-bad   # the project's checks on their bad inputs

``make signoff`` on a clean checkout took two hours (21:08 to 23:16 for
p28/t28, with DRC draws beside it on 15 cores). The layouts of the clean
run are ``6_eco.def`` (partition, MD5 44534816...) and ``7_eco.def`` (top,
MD5 57648199...). Two further builds of the top's placement and clock tree
from empty build folders gave the same DEFs (``runs/t26_repeatability.rst``).
