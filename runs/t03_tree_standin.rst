t03: clock tree on a stand-in partition latency
================================================

The partition's abstract of that time came from its placement, with ideal
clocks, so its ``clk_core`` pin had no clock tree delay. To set up the top's
tree before the partition's own tree existed, the tree stage was run in a
scratch folder on copies of that abstract whose clock arcs were moved by the
expected latency: clock-to-output and hold later by 350 ps, setup earlier by
320 ps, and the clock tree path set to 320 to 350 ps at SS. The fast view got
180 to 200 ps. Every figure below rests on these made-up views, so none of
them is a result of the design.

Tree balance
------------

Without a skew bound, the tree builder put the partition pins at about 222 ps
and the top's registers at 467 to 491 ps, so the registers ran about 80 ps
ahead of the partitions' own sinks at 559 to 575 ps. With ``-max_skew 30`` it
moved the partition pins earlier and balanced the two levels.

.. list-table::
   :header-rows: 1

   * - Tree
     - Partition pins (ps)
     - Top registers (ps)
     - Partition sinks (ps)
     - Skew over both levels (ps)
   * - no bound
     - 219 to 225
     - 467 to 491
     - 559 to 575
     - 108
   * - ``-max_skew 30``
     - 159 to 165
     - 471 to 483
     - 499 to 515
     - 44

Arrivals are midway between early and late, at SS.

Root-gate enable register
-------------------------

From a balanced leaf, the enable of ``u_root_gate`` failed its gating check
by 168 ps. The gate sits at about 70 ps, its setup is 99 ps at SS, and the
inverter between the register's QN and the gate's ENA drives about 100 um of
wire (129 ps). From the gate's own clock, the register's input logic failed
instead: ``root_wanted`` is built from the scheduler's next state and is
about 470 ps long, not the short path that the clocking page assumes.

.. code-block:: text

   vaduz_prs: enable register on clknet_leaf_5_clk_core: input slack 7.54, enable slack -167.91
   vaduz_prs: enable register on clknet_12_1__f_clk_core: input slack -36.22, enable slack -117.42
   vaduz_prs: enable register on clknet_11_0_0_clk_core: input slack -63.53, enable slack -85.65
   vaduz_prs: enable register on clknet_10_0__f_clk_core: input slack -104.08, enable slack -62.39
   vaduz_prs: enable register on clknet_8_0_0_clk_core: input slack -207.79, enable slack 3.64
   vaduz_prs: enable register on clknet_leaf_0_clk_core: input slack -459.16, enable slack 286.87

The tree stage now tries every tap on the register's own branch, from its
leaf up to the port, and keeps the one with the most slack on the worse of
the two paths. Here that was ``clknet_11_0_0`` at 498 ps, 60 to 80 ps ahead
of the balanced registers, and timing repair closed both paths from there.
The register is not at the planned 100 ps or less. That needs
``root_wanted`` to be computed from registered signals in the RTL.

Moving the register's clock also broke hold on its scan successor, clocked
about 400 ps later (-407 ps in the first try). A latch
(``scan_lockup_root``, ``DLLx1``) clocked like the register and open while
that clock is low now passes the bit after the falling edge, as the lockup
latches between clock domains do. The latch neither inverts nor adds a shift
cycle.

Reset ports
-----------

With the tree built, the reset ports' input delay counted from the mean
register arrival (about 600 ps), and paths from ``rst_core_n`` through the
test bypass of the reset synchronizer (an ``OA222`` that case analysis on
``test_mode`` does not cut) failed the one-period bound by 263 ps. The bound
ignores clock latency, so the reset ports now take their delay from the clock
edge.

Result and what stayed open
---------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - WNS (ps)
     - Hold WNS (ps)
     - Skew (ps)
     - Insertion (ps)
   * - SS
     - +11.0
     - -17.8
     - 38.1
     - 619.6
   * - FF
     - +175.3
     - -23.4
     - 34.6
     - 341.8

Hold repair added 4,866 buffers, most of them on the tone inputs. At FF the
top's registers (298 to 314 ps) ran ahead of the partitions' sinks (304 to
332 ps), and a tone bit that leaves at the mean register arrival then reaches
a partition edge register too early. The four ``estN_ready`` inputs kept
setup and hold misses that repair could not trade against each other. Both
depend on the fast view of the real abstract, which was not available.
