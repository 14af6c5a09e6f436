p14: port buffers and stitched chains on the routed partition
=============================================================

Sign-off read the p13 layout for routing, slack and electrical checks. Routing
and slack passed. The electrical check failed on five ports:

.. code-block:: text

   PASS  routing      5 of 5 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
           bc_bist_valid, bc_desc_valid, est_ready, tone_first, tone_valid
   PASS  slack        54 of 54 items passed

The clock check did not finish within 28 minutes and was stopped, so clock
slew and port skew were not read.

Placement now puts a BUFx2 on every port whose net reaches logic other than
registers and buffers (14 ports) and keeps it with dont_touch, because timing
repair removes such buffers where that gains time. Run p14 is the flow with
these buffers and with the scan chains stitched after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Insertion SS (ps)
     - Skew SS (ps)
     - Hold cells
     - Router violations
   * - p13
     - +14.7
     - +6.1
     - 316.8
     - 24.4
     - 2,723
     - 0
   * - p14
     - +13.5
     - +1.4
     - 323.8
     - 28.2
     - 2,874
     - 0

The fast corner's hold slack fell to 1.4 ps on extracted wires, against the
10 ps margin that repair aims for on estimates. One placement with the port
buffers but before the chains were stitched left one gcell edge over capacity
on M6 over the last banks, and the route stage stopped on it as it must. The
margin on M6 over banks 8 to 11 is thin, as p12 describes. Electrical and
clock sign-off have not been run on p14.
