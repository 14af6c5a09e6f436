t06 to t09: scan and BIST modes in the repairs
===============================================

The routed top of t05 met setup and hold in the functional mode, but the
sign-off timing of all three modes, on its own extraction, failed hold in
scan shift on 206 endpoints at FF and by up to 155 ps at SS.

.. code-block:: text

   fail hold/shift/SS: -0.15497 ns (at least 0), u_reg_port.xreq$_DFF_P_/QN to u_reg_port.u_sync_xreq.meta$_DFF_P_/D; 86 of 7971 endpoints miss, by 3.366 ns in all
   fail hold/shift/FF: -0.099705 ns (at least 0), u_reg_port.xreq$_DFF_P_/QN to u_reg_port.u_sync_xreq.meta$_DFF_P_/D; 206 of 7971 endpoints miss, by 7.574 ns in all

In shift both clocks come from the tester in phase, and the constraints time
them as one synchronous pair. The ``clk_reg`` tree reached its 89 registers
at about 110 ps and ``clk_core`` its registers at about 320 ps, so every path
from a register-port flop into the core missed hold by the difference. In
the functional and BIST modes these paths are crossings between asynchronous
clocks and carry no hold check.

t06 delays ``clk_reg`` at its port by a chain of ``BUFx2`` cells, added one at
a time until its registers' mean arrival is within 10 ps of the core
registers' (8 buffers, 323.0 ps against 319.4 ps at SS). The port budgets of
the register interface count from that mean, so they move with it. Shift then
failed on one endpoint at SS and five at FF, and the BIST mode, which the repairs had not
seen, failed setup by 20 ps on ``u_mbist.cfg_fail_q``.

t07 reads the shift and BIST constraints into modes of their own in the tree
and routing stages, with a scene for each mode at SS and FF, so that every
repair works on all six scenes. That cleared both modes, but setup repair in
the shift mode took out the two buffers between ``rst_core_n`` and its logic,
and the electrical check then found the port without a buffer. t08 marks every
port's buffer as not to be touched before the repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Shift hold misses
     - Port buffers
   * - t05
     - +4.2
     - -155.0
     - 206 at FF
     - pass
   * - t06
     - -20.3 (BIST)
     - -40.7
     - 5 at FF, 1 at SS
     - pass
   * - t07
     - +6.3
     - +7.1
     - none
     - ``rst_core_n`` bare
   * - t08
     - +6.9
     - +6.6
     - none
     - pass

The figures are sign-off's (``--only slack,electrical``) over the functional,
shift and BIST modes at SS, TT and FF, on the routed top with the partition
abstract written from its placement. In the flow's own report t08 has +5.2 ps
of setup at SS and +8.3 ps of hold at FF, with no overflow and no router
violation.

t09 times ``scan_in[32]`` on ``clk_reg`` in the functional and BIST modes.
Its chain starts with the register port's flops, and with the port on
``clk_core`` the false path from the scan inputs, which those modes need,
took the bound off a crossing into ``u_reg_port.host_wdata[13]/SI``, so the
crossing check failed. The layout of t09 is the same as that of t08, since the
change touches only paths that both modes exclude.

.. code-block:: text

   fail crossings/func: clk_core to clk_reg: no bound on the paths to u_reg_port.host_wdata[13]$_DFF_P_/SI

What fails still is the pulse width at every partition's ``clk_core`` pin, by
6 to 22 ns, in every mode and corner. The partition's Liberty views give that
pin a minimum pulse width of about 19.7 ns at SS, which no 709 ps clock meets.
This belongs to the partition's abstract and is not changed by anything at the
top. The constraint check also finds the 32 partition chain outputs
``scan_out[31:0]`` unconstrained in every mode, because the partition's views
have no timing arc to their ``scan_out`` pins. The grid check fails on
``fed/VDD`` and ``fed/VSS``, because the sign-off configuration does not yet
name the bump sources that the power grid stage writes to
``build/vaduz_prs/power_sources.toml``. Placement, macros, routing, clocks,
exceptions, SDC and the electrical check pass on t08 and t09, and DRC, LVS,
IR and power were not run, since the top has no GDS yet. Sign-off times the top by that abstract as given, not flat, so paths
inside the partitions are not part of these figures.
