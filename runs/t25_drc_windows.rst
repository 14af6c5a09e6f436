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

DRC_RESULTS

Every draw passed: no violation in any window checked.

Why windows stay undrawn
------------------------

The draws do not fall evenly on the die. In the partition, tiles in the
west half, full of logic, were drawn up to ten times in the first
seventeen draws while tiles over the bank row were drawn once or never; the
command's draw favours windows with more layout in them. The tiles never
reached in the partition lie over the twelve SRAM banks or at their edges:
most are wholly under an SRAM, where the partition has no cells and only
its M5 and M6 straps and the wires that cross the row, and the SRAMs
themselves are black boxes with no layout to check. At the top, the draws
still reached new tiles with every draw when they were stopped, so the top's
remaining windows are unchecked for want of runs, not because the draw
cannot reach them.

What is not covered
-------------------

The windows listed as never reached were not checked. A full-die run of the
deck was not made: at about half an hour for each fifth of the top on four
cores, the remaining draws would take longer than this release allowed.
