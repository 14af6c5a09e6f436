p23 and t20: DRC on further windows
===================================

A whole sign-off run checks a fifth of each die's 10 um windows with the
kit's DRC deck: 39 of the partition's 192 and 193 of the top's 962. Run
p20 passed with an M4 width fault that only the top's run t15 found
(``runs/t16_ir_and_closure.rst``). The sign-off command draws other windows
with ``--seed``, so its drc check was run again on both levels with new
seeds, and nothing else was changed.

.. code-block:: sh

   signoff run signoff/prs_antenna.toml --only drc --seed 101 -j 4 --out OUT
   signoff run signoff/vaduz_prs.toml --only drc --seed 102 -j 5 --out OUT

The partition runs (p23, seeds 101 to 118) ran on the layout of p21. The
top runs (t20, seeds 102 to 107) ran on the layout of t19. Top draws
on the t16 layout were stopped when the top's routing stage changed, and
are not counted.

Each window was located by the extent of its V1 shapes in the window's
GDS, so that a window without V1 (over an SRAM, where the top has no cells)
and two windows that land in one 10 um tile count once or not at all. The
counts below are therefore lower bounds.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Window draws
     - Distinct windows checked, at least
     - Result
   * - ``prs_antenna``
     - p21 and p23 (19 draws)
     - 741
     - 165 of 192
     - no violation; every run passes
   * - ``vaduz_prs``
     - t19 and t20 (7 draws)
     - 1,351
     - 564 of 962
     - no violation; every run passes

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1632 s
           note: the deck ran on 193 of the die's 962 windows; --seed draws others

Each top draw took 22 to 28 minutes on five cores, and each partition draw
six to eight minutes on four.

What is not covered
-------------------

The remaining windows were not checked, at either level. A full-die run of
the deck was not made.
