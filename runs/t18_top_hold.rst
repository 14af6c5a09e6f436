t18: hold repair of the top on extracted wires
=============================================

The routed top of t16 held 5,886 hold buffers in 32,745 cells, and read
-14.7 ps of setup before its ECO stage. Run t16 left the cause open. This
record covers where those buffers sat, why the flow put them there, and
run t18 (the top's layout of commit d80ce77, with the partition of p21,
signed off whole), in which hold is no
longer repaired on global routes.

Where the buffers were
----------------------

Each hold buffer chain of the t16 netlist was followed to the pin that it
feeds:

.. list-table::
   :header-rows: 1

   * - Chain ends on
     - Nets
     - Buffers, t16
     - Buffers, t18
   * - ``estN_data`` output ports
     - 1,024 (t16), 1,007 (t18)
     - 4,759
     - 3,264
   * - Scan inputs (SI) of top registers
     - 199 (t16), 143 (t18)
     - 443
     - 314
   * - D inputs of the register port
     - 81
     - 227
     - 200
   * - Other register and gate inputs
     - 
     - 457
     - 136
   * - Total
     - 
     - 5,886
     - 3,914

Four of five buffers sat on the estimate outputs, 4.6 for each bit. Every
one of them was inserted by the hold repair of the routing stage, on
global-route parasitics. That repair found 303 endpoints under its 10 ps
margin, with the estimate outputs at -3.9 ps at FF:

.. code-block:: text

   Endpoint: est1_data[212] (output port clocked by clk_core)   Corner: ff
    123.42  123.42   clock network delay (propagated)
    213.02  336.43 ^ u_ant1/est_data[212] (prs_antenna)
            353.90   data arrival time
    364.03  364.03   clock network delay (propagated)
     -3.93   slack (VIOLATED)

The output budget counts from the mean arrival of the top's registers, and
the reference register's late FF latency read 364 ps on global routes
against 329 ps on the placed estimate of the final layout. Global routes thus made the top's tree about 35 ps slow
at FF, and the repair paid for it at every output bit.

The sign-off timer reads the same check about 35 ps more leniently than
the layout tool (``tools/README.rst``). On the t16 layout with the 4,759
buffers taken out, the estimate outputs kept 31.7 ps of hold in the layout
tool's view.

Fix
---

The routing stage now repairs slew and setup on global routes only, and
hold is left to the clock tree stage (placed estimates, 10 ps margin) and
the ECO stage (extracted wires, 5 ps margin). The ECO stage found no
endpoint under its margin, but the layout tool also pads endpoints that
meet hold narrowly, within 0.6% of the area (``tools/README.rst``), and
that put 3,264 buffers back on the estimate outputs.

The layout is the same with 4 and 8 threads (``7_eco.def`` of equal MD5).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t16
     - t18
   * - Top cells after the ECO stage
     - 32,745
     - 30,773
   * - Hold buffers
     - 5,886
     - 3,914
   * - Routed setup before the ECO stage, WNS / TNS
     - -14.7 ps / -3,465 ps
     - -3.8 ps / -7.2 ps
   * - Setup after the ECO stage (layout tool)
     - +2.6 ps
     - +11.5 ps
   * - Sign-off setup / hold
     - +14.1 ps / +11.3 ps
     - +13.9 ps / +10.6 ps
   * - Sign-off cell area
     - 3,370.2 um2
     - 3,226.8 um2
   * - Sign-off wire length
     - 235,462 um
     - 232,925 um
   * - Sign-off power at full load
     - 185.94 mW
     - 185.87 mW

The sign-off slack barely moved, because its worst paths are not the ones
that the buffers slowed. The whole run t18 failed only its record check,
on the 4.3% smaller cell area, besides its IR tool item. The figures were
recorded (``--record`` with ``--only``), and the whole run t19 on the same
layout repeated every figure:

.. code-block:: text

   FAIL  record       15 of 16 items passed
           fail cell_area_um2: 3226.8, recorded as 3370.2 (within 67.4)
   SIGNOFF FAIL vaduz_prs (not signed off): 28 passed; failed: record; open: ir
   ...
   SIGNOFF OPEN vaduz_prs (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The project's checks on the final netlists and parasitics of t18 all
passed with the figures of t16 or within 0.6 ps of them: flat setup
+13.8 ps at SS and hold +9.6 ps at FF in all four modes, insertion 519.5 ps
and skew 99.0 ps, IR 2.18% and 1.83% at 1.25 times full load, idle and
partial power 0.6% and 17.2% of 213.3 mW. All levels hold 273,713 cells
(275,685 in t16). The scan shift simulation passes on all 32 chains, and
the capture simulation gives the figures of t16 (41,161 ``clk_core`` flops
captured, 12,396 changed).

What was not done
-----------------

* The partition's flow still repairs hold on global routes. Its clock tree
  stage inserts 2,447 hold buffers and its routing stage 859 (567 of them
  on global routes). The partition signs off, and it was not rebuilt.
* The padding of the ECO stage was kept, because the sign-off timer does
  not model coupling.
