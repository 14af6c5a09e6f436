p27 and t25: DRC window draws on the release layouts
=====================================================

A whole sign-off run checks a fifth of each die's 10 um windows with the
kit's DRC deck: 39 of the partition's 192 and 193 of the top's 962. The
command draws other windows with ``--seed``. On the layouts of release 1.0
(those of the clean runs p25/t22 and p26/t23, which are the same), the drc
check was run again with further seeds, at a fixed thread count, beside the
other work, and nothing else was changed:

.. code-block:: sh

   signoff run signoff/prs_antenna.toml --only drc --seed SEED -j 3 --out OUT   # p27
   signoff run signoff/vaduz_prs.toml --only drc --seed SEED -j 4 --out OUT     # t25

The partition's draws ran on the layout of the variant build p24, whose
``6_eco.def`` equals that of the clean runs. The top's draws ran on the
clean run t22's layout; one draw on t21's layout, which differs, was
stopped and is not counted.

Each window was put on a tile by ``scripts/drc_windows.py``: a window's GDS
holds every shape that touches it, and the window is the tile that holds
the centres of most of its shapes. A window whose best tile holds less than
three times the shapes of the next is marked unsure (for example one over
an SRAM, where few shapes lie). ``scripts/drc_coverage.py`` counts the
tiles reached and lists those never reached, with their share under macros
and their own standard cells.

Results
-------

Seeds 201 to 229 at the partition (29 draws, run p27) and 301 to 308 and
350 and 351 at the top (10 draws, run t25), with the windows of the whole
runs p25/p26 and t22, t23 and t24 (which draw the same windows with the
default seed):

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows checked
     - Tiles reached
     - New tiles in the last draws
   * - ``prs_antenna``
     - 29 and the whole runs
     - 1,170
     - 175 of 192
     - none in the last 7 (seeds 223 to 229)
   * - ``vaduz_prs``
     - 10 and the whole runs
     - 2,509
     - 754 of 962
     - 22, 42 and 30 in the last three (seeds 308, 350, 351)

``scripts/drc_coverage.py`` gives the growth draw by draw. At the top,
the ten draws added 101, 82, 78, 68, 58, 46, 34, 22, 42 and 30 tiles to
the 193 of the whole runs.

The partition's 17 tiles never reached (tile x, y, counted from the south
west corner in 10 um steps; share under the SRAM banks; the partition's
standard cells whose origin lies in the tile):

.. code-block:: text

   tile 14,2 at (139.1, 20.0) um: 83% under macros, 53 standard cells of this level
   tile 15,4 at (149.0, 40.0) um: 27% under macros, 186 standard cells of this level
   tile 16,2 at (159.0, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 16,3 at (159.0, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 16,4 at (159.0, 40.0) um: 68% under macros, 47 standard cells of this level
   tile 18,1 at (178.8, 10.0) um: 65% under macros, 70 standard cells of this level
   tile 18,2 at (178.8, 20.0) um: 94% under macros, 0 standard cells of this level
   tile 18,3 at (178.8, 30.0) um: 94% under macros, 0 standard cells of this level
   tile 21,2 at (208.7, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 21,3 at (208.7, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 23,1 at (228.5, 10.0) um: 68% under macros, 61 standard cells of this level
   tile 23,2 at (228.5, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 23,3 at (228.5, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 25,0 at (248.4, 0.0) um: 0% under macros, 139 standard cells of this level
   tile 26,2 at (258.3, 20.0) um: 100% under macros, 0 standard cells of this level
   tile 26,3 at (258.3, 30.0) um: 100% under macros, 0 standard cells of this level
   tile 26,4 at (258.3, 40.0) um: 68% under macros, 42 standard cells of this level

The top's 208 tiles never reached are spread over the die: the list is the
last line of ``scripts/drc_coverage.py`` on the draws' tile file.

Every draw passed: no violation in any window checked.

Why windows stay undrawn
------------------------

The draws do not fall evenly on the die. In the partition's 30 draws,
the tiles west of the bank row, full of logic, were drawn 8.3 times on
average and up to 14 times, the tiles of the bank row 3.8 times; the
command's draw favours windows with more layout in them. Of the 17 tiles
never reached, 10 lie 94 to 100% under SRAM banks and hold no standard
cell, where the partition has only its M5 and M6 straps and the wires that
cross the row, and the SRAMs themselves are black boxes with no layout to
check; 6 lie 27 to 83% under the banks; one (25, 0), south of the row with
139 cells, was not reached either. The draw stopped reaching new tiles
seven draws before the loop was stopped. At the top, every draw still
reached new tiles when the draws were stopped for this release, so the
top's 208 remaining tiles are unchecked for want of runs, not because the
draw cannot reach them.

What is not covered
-------------------

The windows never reached were not checked: 17 of the partition's 192 and
208 of the top's 962. A full-die run of the deck was not made: at about 25
minutes for each draw of a fifth of the top on four cores, with fewer new
tiles in each draw, the remaining top windows would take many more hours of
draws than this release allowed.
