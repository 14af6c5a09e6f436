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

The top has about half the cells of a partition, so four chains at the top
are about as long as the eight of a partition. All 36 chains must be within
10% of one length, which is set by the flop counts after scan insertion.
Where a chain passes from ``clk_reg`` flops to ``clk_core`` flops, a lockup
latch is inserted. Shift runs at 100 MHz on the functional clock ports,
with the 4 ns budget of the scan ports and ``scan_en``. ``scan_out`` is 0
in functional use.

Capture needs its own timing constraints, which are written with scan
insertion (see the clocking page).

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
