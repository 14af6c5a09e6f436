t26 and t27: why run t21 placed the top differently
====================================================

Run t21 signed off a top of 234,199 um of wire, and the clean run t22,
from what looked like the same inputs, one of 228,280 um. Compared after
the runs, the two build folders held equal ``3_pdn.odb``, partition views
and stage keys, and both ran at eight threads. t21's build folder was later overwritten, so its own
logs could not be compared line by line. The one line kept from it is the
global placer's first timing-driven repair, which added 115.167 um2 of
cells in t21 and 117.529 um2 in t22 (the lines are quoted in
``tools/README.rst``).

Cause
-----

Two older build folders, made before the partition's hold change (p24),
give 115.167 um2 in the same repair. The top's placement reads the
partition's timing views, but the placement key held only ``3_pdn.def``,
the constraints and the scripts. When the partition changed, the top's
floorplan ran again and wrote the same DEF, so the pin, supply and
placement keys stayed equal, and t21 kept the placement made with the
earlier partition's views. Its clock tree, routing and ECO stages, whose
keys hold the views, ran with the new ones. The inputs of t21's placement
were therefore not those of t22.

Run t26 rebuilt this on the release top of commit fae3691. The placement
was made from the release ``3_pdn.odb`` with the partition views of the
earlier build, and the later stages with the release views:

.. list-table::
   :header-rows: 1

   * - Build
     - First timing-driven repair
     - Routed wire (layout flow)
   * - t21 (quoted)
     - 115.167 um2
     - 234,199 um (sign-off)
   * - t26, placement with the earlier views
     - 115.167 um2
     - 234,199 um
   * - Release (t22, p28/t28)
     - 117.529 um2
     - 228,280 um

Against the release placement, the log of t26's placement is equal line
for line (apart from paths and run times) up to the file of the SS view
that it reads and then to iteration 80, where the first timing-driven
repair runs. The two placements hold 26,642 and 26,674 instances; 158 and
190 of them are repair buffers of one placement only, and of the 26,484
common instances 5,219 stand in the same place (4,058 of them fixed) and
21,265 elsewhere.

Fix
---

Every top stage's key in ``flow/top.mk`` now holds the partition's
abstract and its SS and FF views. On t26's stale build folder, ``make``
then ran the floorplan, pin, supply and placement stages again and gave
the release layout (``4_place.def``, ``5_cts.def`` and ``7_eco.def`` of
equal MD5 to the release's).

Repeats from empty build folders (t27)
--------------------------------------

Two clones of fae3691, each with an empty build folder, built the top's
placement and clock tree with ``make cts-vaduz_prs`` at the flow's eight
threads, one after the other, while DRC draws and the clean sign-off run
loaded the machine. The environment of the two builds differs only in the
working directory, and every log names the same build of the layout
tool. Their logs differ only in paths, run times and the checksums of
reports that name their paths.

.. list-table::
   :header-rows: 1

   * - Build
     - ``prs_antenna/6_eco.def``
     - ``vaduz_prs/4_place.def``
     - ``vaduz_prs/5_cts.def``
   * - Release 1.0 (t23)
     - 44534816...
     - bb9f6bcf...
     - 0c06580d...
   * - Clean run of fae3691 (p28/t28)
     - 44534816...
     - bb9f6bcf...
     - 0c06580d...
   * - t27, first clone
     - 44534816...
     - bb9f6bcf...
     - 0c06580d...
   * - t27, second clone
     - 44534816...
     - bb9f6bcf...
     - 0c06580d...

Every build from empty folders gave one layout. t21's own logs could not
be compared, so its environment and thread count rest on the run's script,
not on its log.
