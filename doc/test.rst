Test
====

The logic is tested by full scan and the 50 SRAMs by memory BIST. Both use
the mode pins and the entry and exit sequences of the clocking page.

Scan
----

Every flop is a scan flop, except the two flops of each reset
synchronizer. These have an asynchronous reset, and ASAP7 has no scan flop
with one. While ``test_mode`` is 1, each reset pin drives its domain's
synchronous resets directly, past its synchronizer, so the tester controls
reset in capture. Every clock gate takes ``test_mode`` as its test enable,
so all gates are open in scan test.

Each of the 32 chains starts with a segment of the top's own flops and
continues through one chain of a partition.

.. list-table::
   :header-rows: 1

   * - Part of chain ``k = 8N + j``
     - From
     - To
     - Stitched in
   * - Top segment
     - ``scan_in[k]``
     - ``u_antN`` pin ``scan_in[j]``
     - the top's netlist
   * - Partition chain ``j``
     - ``u_antN`` pin ``scan_in[j]``
     - ``scan_out[k]``
     - the partition's own netlist

The chains seen at the ports agree in length within 10%. Where a chain
passes from ``clk_reg`` flops to ``clk_core`` flops, a lockup latch is
inserted. Shift runs at 100 MHz on the functional clock ports, with the
4 ns budget of the scan ports and ``scan_en``. ``scan_out`` is 0 in
functional use.

Capture has its own timing constraints (see the clocking page).

Chain plan
~~~~~~~~~~

The chains of each level are stitched by location right after its first
global placement, by ``flow/dft/stitch.tcl``. The script orders the scan
flops by clock domain and then along Hilbert curves through squares laid
along the long side of the flops' area, and cuts the order into pieces.
In the partition the pieces are its eight chains, whose lengths differ by
at most one flop. Each runs from a buffer beside its ``scan_in`` pin to an
AND gate with ``scan_en`` beside its ``scan_out`` pin, which replaces the
tie of the RTL.

At the top the RTL connects ``scan_in[k]`` to the pin ``scan_in[j]`` of
``u_antN``, and the partition's ``scan_out[j]`` to ``scan_out[k]``. The
script cuts each ``scan_in`` net at the partition pin and stitches a
segment in between, from a buffer beside the port to the partition pin.
The ``scan_out`` side keeps its RTL connection through the port buffer,
since the partition already gates its chain ends with ``scan_en``. The
top flops are shared out by distance from the scan ports on the south
edge. The partition whose pins are nearest the ports (``u_ant3``) takes
the 706 flops nearest them, the next partition the next 706 or 707, and so
on up the column to ``u_ant0``, so every segment lies on the way from the
ports to its partition. Each partition's group is ordered along Hilbert curves on its
own and cut into its eight segments. The chains are listed flop by flop in
``reports/scan_chains.rpt`` of the level's build folder, where each top
segment names the partition pin that it feeds.

The partition gives its spare flops to its first chains, so the top gives
its own spare flops to the segments in front of the partitions' last
chains first. Most chains then hold 1,289 flops.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top segment
     - Partition chain
     - Chain at the ports
   * - ``scan_in[5]``, ``scan_in[13]``
     - 89
     - 1,201
     - 1,290
   * - ``scan_in[24]``
     - 89 (all ``clk_reg``)
     - 1,201
     - 1,290
   * - ``scan_in[31]``
     - 88
     - 1,200
     - 1,288
   * - the other 28
     - 88 or 89
     - 1,201 or 1,200
     - 1,289

The 2,826 top flops and the partitions' 4 x 9,606 flops thus form chains of
1,288 to 1,290 flops, 7% longer than the partitions' own 1,201. A shift
load takes as long as the longest chain, 1,290 cycles or 12.9 us at
100 MHz.

The 89 ``clk_reg`` flops of the register port lie next to the south-edge
ports. They come first in the order of ``u_ant3``'s group, and the first
segment of a group is lengthened, if need be, to hold all of a domain that
leads the order, so only the segment of ``scan_in[24]`` holds ``clk_reg``
flops. It holds only these and takes one flop from the segment of
``scan_in[31]``. A lockup latch (``DLLx1_ASAP7_75t_R``, named
``scan_lockup_24_0``) sits at its end, before the pin ``scan_in[0]`` of
``u_ant3``, where the chain passes to ``clk_core`` flops. It is clocked
from the same net as the last ``clk_reg`` flop and is open while that
clock is low, so it holds the bit for half a cycle and the ``clk_core``
flop behind it takes the bit at the next edge. The latch adds no shift
cycle. The functional and BIST constraints time ``scan_in[24]`` on
``clk_reg`` for that reason.

The six asynchronous flops of the reset synchronizers (``meta_n`` and
``sync_n`` in ``u_rst_core``, ``u_rst_reg`` and ``u_rst_handshake``) have
no scan twin and stay out of the chains. The stitch script lists every flop
without a scan twin, so you can see any flop that the swap missed. No chain
or segment ends on a synchronizer's first stage
(``u_reg_port.u_sync_xreq.meta`` and ``u_reg_port.u_sync_xack.meta``). A
segment end counts as a chain end here, because the flop after it is in
the partition's netlist. If the order puts a first stage last, it trades
places with the nearest earlier flop of its domain.

The scan flop ``SDFH`` has only a QN output, so every flop inverts. A bit
applied to ``scan_in[k]`` leaves ``scan_out[k]`` after ``L`` rising edges,
where ``L`` is the chain's length, segment and partition chain together,
and it is inverted when ``L`` is odd. The lockup latch and the port
buffers do not invert.

The step from a segment into its partition chain is not timed at the top,
because the partition's abstract has no timing arc on its ``scan_in``
pins. It rests on the partition's own shift constraints, which let the
data change from the mean clock arrival on. The last flop of every segment
is clocked at about that mean. The one top flop that is clocked ahead of
the tree, the enable register of the root clock gate, gets a lockup latch
behind it in the clock tree stage if it ends a segment.

During shift, ``test_mode`` opens the SRAMs' clock gates while their
enables, addresses and data come from shifting flops, so every SRAM is read
and written with chain data on each shift cycle. This does not disturb the
chains, because SRAM outputs reach only D inputs, which ``scan_en``
deselects. It does cost shift power and destroys the SRAM contents, which
is why you reload the resource table after scan test, and ATPG must treat
the SRAM outputs as unknown in capture.

Shift check
~~~~~~~~~~~

``scripts/scan_shift/run.py`` simulates a gate-level netlist with the PDK's
cell models. For the top it links in the partition netlist and follows
each top segment into the partition chain that it feeds, so every chain is
checked from its ``scan_in`` port to its ``scan_out`` port. It holds
``test_mode`` and ``scan_en`` at 1, shifts pseudo-random bits into every
chain for the longest chain plus 100 cycles and checks every ``scan_out``
bit against the rule above. It fails on any wrong or unknown bit, and when
the netlist or a chain report is missing, when a scan bit has no chain, or
when a partition chain is fed by no segment or by two. To check the routed
top with the partition's final netlist linked in, run the following
commands.

.. code-block:: sh

   make THREADS=4 shift-vaduz_prs
   make THREADS=4 shift-broken-vaduz_prs

``shift-broken-vaduz_prs`` cuts the segment of ``scan_in[0]`` at its middle
flop in a copy of the top netlist and passes only if the simulation then
fails. The figures below come from the top's ``6_route`` and the
partition's ``5_route`` netlists.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
     - Simulation time
   * - ``vaduz_prs`` with four ``prs_antenna``
     - 32
     - pass
     - 2.7 s
   * - the same, segment of ``scan_in[0]`` cut
     - 32
     - fail, 53 wrong bits in chain 0
     - 2.2 s

Capture check
~~~~~~~~~~~~~

``run.py --capture CLOCK`` runs one scan pattern through the same
netlists. It loads a pseudo-random pattern into all 32 chains, drops
``scan_en`` with both resets released and ``test_mode`` at 1, pulses the
named clock once while the other clock stays low, raises ``scan_en`` and
unloads the chains. In scan test the top's synchronizers pass the reset
pins straight through, but the partitions register the reset in flops of
their chains. The pattern loads these, and the synchronizers' later stages,
with 1, so that no flop is held in reset at the capture edge.

The testbench reads every scan flop's D pin just before the capture edge
and its state just after it. It fails where the load left a flop with
another value than the pattern gave, where a flop of the pulsed clock did
not take its D pin or a flop of the other clock changed, and where a bit
at ``scan_out`` differs from the captured state. A flop whose D pin is
unknown at the edge is counted and left out of the comparison. The run also
fails if no flop changes at the capture edge. It checks that the capture
cycle works through the chains, the scan muxes and the open clock gates.
It does not judge the captured values themselves, which come from the
logic that equivalence checking covers, and it is no ATPG: fault coverage
is not measured.

.. code-block:: sh

   make THREADS=4 capture-vaduz_prs
   make THREADS=4 capture-broken-vaduz_prs

``capture-broken-vaduz_prs`` ties the scan enable of the 542 scheduler
flops (``u_sched``) to 1 in a copy of the top netlist, so that these flops
take their scan input at the capture edge, and passes only if the capture
run then fails. The figures below come from the final netlists of the
clean run p28/t28 (``7_eco`` at the top).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Capture clock
     - Result
     - Flops captured, changed, unknown
   * - ``vaduz_prs`` with four ``prs_antenna``
     - ``clk_core``
     - pass
     - 41,161, 12,529, 1,537
   * - the same
     - ``clk_reg``
     - pass
     - 89, 42, 0
   * - the same, ``u_sched`` scan enable tied to 1
     - ``clk_core``
     - fail, 263 capture and 263 unload errors
     - 41,161, 12,494, 1,537

The unknown values are those of 1,536 bank flops behind the banks' read
ports and the top BIST flop behind ``cfg_ram`` (``u_mbist.cfg_fail_q``),
because the SRAM models hold unknown data until written.

Memory BIST
-----------

Memory BIST follows the parallel self-test of *Parallelizing Online Error
Detection in Many-core Microprocessor Architectures*, section III. The test
patterns are prepared once and sent to every unit under test, and each unit
applies them and checks its own responses. Only the results come back.

``mbist_ctrl`` runs March C- over the address range of the largest SRAM. It
prepares each operation (write or read and compare, the address, and an
all-zero or all-one word) once, applies it to ``cfg_ram`` and ``rec_ram``
itself, and broadcasts it on the ``bc_bist_*`` inputs of the partitions.
Each ``mbist_cmp`` applies the operation to its twelve banks in the same
cycle and compares the read data locally. A partition ignores operations
at addresses of 128 and above, because its banks have 128 words. Each bank
keeps a sticky fail flag, which returns on ``st_bist_fail``. The top
gathers the flags into ``BIST_STATUS`` and ``BIST_BANKN``.

March C- takes ten operations per address, so a run is 2,560 broadcast
operations, followed by the zero sweep of the banks. BIST runs at speed in
mode ``bist``, with ``mbist_en`` holding the root, broadcast, instance and
bank gates open. The register interface to BIST is given on the interface
page.
