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

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Stitched in
   * - 8 per partition
     - ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]`` for ``u_antN``
     - the partition's own netlist
   * - 4 at the top
     - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top's netlist

The top's own flops form four chains whose lengths agree within 10%.
Where a chain passes from ``clk_reg`` flops to ``clk_core`` flops, a lockup
latch is inserted. Shift runs at 100 MHz on the functional clock ports,
with the 4 ns budget of the scan ports and ``scan_en``. ``scan_out`` is 0
in functional use.

Capture needs its own timing constraints, which are written with scan
insertion (see the clocking page).

Chain plan
~~~~~~~~~~

The chains of each level are stitched by location right after its first
global placement, by ``flow/dft/stitch.tcl``. The script orders the scan
flops by clock domain and then along Hilbert curves through squares laid
along the long side of the flops' area, and cuts the order into chains whose
lengths differ by at most one flop. Each chain runs from a buffer beside its
``scan_in`` pin through its flops to a buffer beside its ``scan_out`` pin,
which replaces the tie of the RTL. The chains are listed flop by flop in
``reports/scan_chains.rpt`` of the level's build folder.

.. list-table::
   :header-rows: 1

   * - Ports
     - Stitched in
     - Scan flops
     - Chain lengths
     - Lockup latches
   * - ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``
     - ``u_antN``
     - 9,606
     - six of 1,201, two of 1,200
     - none
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - the top
     - 2,826
     - 707, 707, 706, 706
     - one, in chain 32

The top's chains are 41% shorter than the partitions'. Chains of the
partitions' length can't be formed from the top's 2,826 flops: two chains
would hold 1,413 (18% over) and three 942 (22% under). This stands open in
``signoff/pending`` as ``scan_chain_balance``. A shift load takes as long as
the longest chain, 1,201 cycles or 12 us at 100 MHz.

At the top, the 89 ``clk_reg`` flops of the register port come first in the
order, so only chain 32 passes from ``clk_reg`` to ``clk_core``. A lockup
latch (``DLLx1_ASAP7_75t_R``, named ``scan_lockup_32_0``) sits at that
crossing. It is clocked from the same net as the last ``clk_reg`` flop and
is open while that clock is low, so it holds the bit for half a cycle and
the ``clk_core`` flop behind it takes the bit at the next edge. The latch
adds no shift cycle.

The six asynchronous flops of the reset synchronizers (``meta_n`` and
``sync_n`` in ``u_rst_core``, ``u_rst_reg`` and ``u_rst_handshake``) have
no scan twin and stay out of the chains. The stitch script lists every flop
without a scan twin, so you can see any flop that the swap missed. No chain
ends on a synchronizer's first stage (``u_reg_port.u_sync_xreq.meta`` and
``u_reg_port.u_sync_xack.meta``). If the order puts one last, it trades
places with the nearest earlier flop of its domain.

The scan flop ``SDFH`` has only a QN output, so every flop inverts. A bit
applied to ``scan_in[k]`` leaves ``scan_out[k]`` after ``L`` rising edges,
where ``L`` is the chain's length, and it is inverted when ``L`` is odd.
The lockup latch and the port buffers do not invert.

During shift, ``test_mode`` opens the SRAMs' clock gates while their
enables, addresses and data come from shifting flops, so every SRAM is read
and written with chain data on each shift cycle. This does not disturb the
chains, because SRAM outputs reach only D inputs, which ``scan_en``
deselects. It does cost shift power and destroys the SRAM contents, which
is why you reload the resource table after scan test, and ATPG must treat
the SRAM outputs as unknown in capture.

Shift check
~~~~~~~~~~~

``scripts/scan_shift/run.py`` simulates a gate-level netlist (the top's with
the partition netlist linked in) with the PDK's cell models. It holds
``test_mode`` and ``scan_en`` at 1, shifts pseudo-random bits into every
chain for the longest chain plus 100 cycles and checks every ``scan_out``
bit against the rule above. It fails on any wrong or unknown bit, and when
the netlist, its chain report or a chain for one of the scan bits is
missing. To stitch copies of the placed layouts of both levels and check
them, run the following command.

.. code-block:: sh

   make -f Makefile -f flow/dft/dft.mk THREADS=3 \
       dft-stitch-prs_antenna dft-stitch-vaduz_prs dft-check

``dft-check`` also cuts chain 0 of a copy of the partition netlist at its
middle flop and passes only if the simulation then fails. The figures below
come from the partition's ``2_place`` and the top's ``4_place`` layouts.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
     - Simulation time
   * - ``prs_antenna``
     - 8
     - pass
     - 1.3 s
   * - ``vaduz_prs`` with four ``prs_antenna``
     - 36
     - pass
     - 2.3 s
   * - ``prs_antenna``, chain 0 cut
     - 8
     - fail, 52 wrong bits in chain 0
     - 0.9 s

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
