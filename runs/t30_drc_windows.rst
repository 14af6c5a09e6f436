p29 and t30: DRC window draws to the end on the release layouts
================================================================

A whole sign-off run checks a fifth of each die's 10 um windows with the
kit's DRC deck: 39 of the partition's 192 and 193 of the top's 962. The
command draws other windows with ``--seed``. The draws of t25 (release 1.0)
were continued on the same layouts, which release 1.0.1 rebuilt unchanged
(GDS equal record for record, apart from the header's dates), at a fixed
thread count per loop, beside the other work:

.. code-block:: sh

   signoff run signoff/prs_antenna.toml --only drc --seed SEED -j 3 --out OUT   # p29
   signoff run signoff/vaduz_prs.toml --only drc --seed SEED -j 4 --out OUT     # t30 (-j 3 for seeds 500 to 502 and 600 to 602)

``scripts/drc_windows.py`` puts each window on its tile, and
``scripts/drc_coverage.py`` counts the tiles reached, draw by draw in the
order in which the draws ended, and lists those never reached with their
share under macros (the SRAMs, and at the top the partitions) and the
level's own standard cells. The windows of the whole runs and of t25's
draws are counted first.

Every draw passed: no violation in any window. No marker was found, so
nothing in the flow was changed.

Partition
---------

Seeds 230 to 254 (25 draws) followed t25's 201 to 229. They reached 5 new
tiles (3 in seed 233, 1 in 235 and 1 in 243); the last 11 draws, seeds 244
to 254, reached none, so the draws were stopped. With the whole runs, 2,145
windows reached 180 of the 192 tiles. Tile (25, 0), with 139 cells and no
macro, was reached in seed 235, (14, 2), (15, 4) and (18, 1) in seed 233,
and (23, 1) in seed 243. The 12 tiles never reached (x, y in 10 um steps from
the south-west corner):

.. code-block:: text

   tile 16,2 at (159.0, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 16,3 at (159.0, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 16,4 at (159.0, 40.0) um: 68% under macros, 47 standard cells of this level
   tile 18,2 at (178.8, 20.0) um: 94% under macros, 0 standard cells of this level
   tile 18,3 at (178.8, 30.0) um: 94% under macros, 0 standard cells of this level
   tile 21,2 at (208.7, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 21,3 at (208.7, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 23,2 at (228.5, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 23,3 at (228.5, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 26,2 at (258.3, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 26,3 at (258.3, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 26,4 at (258.3, 40.0) um: 68% under macros, 42 standard cells of this level

Ten of them lie 94 to 100% under the SRAM banks and hold no standard cell:
only the M5 and M6 straps and the wires that cross the bank row are drawn
there, and the SRAMs are black boxes with no layout to check. Two, on the
banks' north edge, hold 47 and 42 standard cells that no window checked.

Top
---

Seeds 352 to 363, 400 to 406, 500 to 502 and 600 to 602 (25 draws)
followed t25's ten. In the order in which they ended, they reached 27,
20, 24, 7, 14, 16, 12, 14, 8, 5, 6, 4, 6, 3, 3, 3, 1, 3, 4, 2, 1, 2, 1, 0
and 2 new tiles. With the whole runs, 7,334 windows reached 942 of the 962
tiles. Only one draw (seed 602) reached no new tile, so the condition of
five draws in a row without one was not met; the draws were stopped to
make this release, with each draw still adding up to two tiles. The 20
tiles never reached:

.. code-block:: text

   tile 0,12 at (0.0, 119.8) um: 75% under macros, 0 standard cells of this level
   tile 10,12 at (98.2, 119.8) um: 72% under macros, 0 standard cells of this level
   tile 16,6 at (157.1, 59.9) um: 41% under macros, 0 standard cells of this level
   tile 18,2 at (176.7, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 18,3 at (176.7, 29.9) um: 100% under macros, 0 standard cells of this level
   tile 18,8 at (176.7, 79.8) um: 100% under macros, 0 standard cells of this level
   tile 18,9 at (176.7, 89.8) um: 100% under macros, 0 standard cells of this level
   tile 18,10 at (176.7, 99.8) um: 100% under macros, 0 standard cells of this level
   tile 18,15 at (176.7, 149.7) um: 100% under macros, 0 standard cells of this level
   tile 18,16 at (176.7, 159.7) um: 100% under macros, 0 standard cells of this level
   tile 18,17 at (176.7, 169.7) um: 100% under macros, 0 standard cells of this level
   tile 18,22 at (176.7, 219.6) um: 100% under macros, 0 standard cells of this level
   tile 18,23 at (176.7, 229.5) um: 100% under macros, 0 standard cells of this level
   tile 19,24 at (186.5, 239.5) um: 100% under macros, 0 standard cells of this level
   tile 20,8 at (196.4, 79.8) um: 100% under macros, 0 standard cells of this level
   tile 22,20 at (216.0, 199.6) um: 100% under macros, 0 standard cells of this level
   tile 23,8 at (225.8, 79.8) um: 100% under macros, 0 standard cells of this level
   tile 25,8 at (245.4, 79.8) um: 100% under macros, 0 standard cells of this level
   tile 28,8 at (274.9, 79.8) um: 100% under macros, 0 standard cells of this level
   tile 30,8 at (294.5, 79.8) um: 100% under macros, 0 standard cells of this level

Every one of them lies over a macro of the top (the four partitions and the
top's two SRAMs), 17 of them wholly, and none holds a standard cell of the
top. Only the top's straps and the wires that cross the partitions are
drawn there, and the partitions' own layout is checked at the partition's
level. These top windows were still not checked.

What is not covered
-------------------

The windows never drawn were not checked: 12 of the partition's 192 and 20
of the top's 962. At the top the draws were stopped while still reaching
new windows. No full-die run of the deck was made. A window whose best tile
holds less than three times the shapes of the next is marked unsure (583
of the top's 7,334 windows and 33 of the partition's 2,145), and its tile
may be a neighbour of the one counted.
