Partition interface
===================

``prs_antenna`` is hardened once and placed four times. Its ``tone_*`` and
``est_*`` ports are those of one antenna at the top (see the interface
page), with the same names less the antenna number. Every ``bc_*`` input
and every ``st_*`` output is registered at the partition's west edge, so
each path between the top and a partition runs from one register to the
next. All ``bc_*`` signals come from the top's broadcast registers on
``clk_core``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock from the top's root gate.
   * - ``rst_core_n``
     - in
     - Synchronous reset, already synchronized at the top. Pipelined
       inside to every flop. Outside scan test the top holds it low for
       at least 18 cycles.
   * - ``test_mode``, ``mbist_en``, ``scan_en``
     - in
     - As at the top.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Eight scan chains.
   * - ``bc_active``
     - in
     - The antenna is enabled. Changes only between resources. The top
       sends ``bc_desc_valid``, ``bc_step_valid`` and ``bc_rd_valid`` only
       while ``bc_active`` is 1, and not in the cycle in which it rises.
   * - ``bc_desc_valid``
     - in
     - Pulse: one symbol descriptor for the ingress.
   * - ``bc_desc_comb[1:0]``, ``bc_desc_off[3:0]``, ``bc_desc_nprb[7:0]``
     - in
     - Descriptor: comb code, the symbol's comb offset, PRBs.
   * - ``bc_step_valid``
     - in
     - Pulse: one step, LANES tones, one per lane.
   * - ``bc_step_first``
     - in
     - The step is the first of its symbol.
   * - ``bc_step_lanes[LANES-1:0]``
     - in
     - Lane-valid mask; a lane with 0 writes nothing.
   * - ``bc_step_comb[1:0]``, ``bc_step_off[3:0]``, ``bc_step_shift[3:0]``
     - in
     - The step's comb code, comb offset and scale shift.
   * - ``bc_step_gold[2*LANES-1:0]``
     - in
     - Lane ``j`` takes ``c0`` from bit ``2j`` and ``c1`` from bit ``2j+1``.
   * - ``bc_step_cos[16*LANES-1:0]``, ``bc_step_sin[16*LANES-1:0]``
     - in
     - Lane ``j`` takes ``C`` and ``S`` from bits ``16j+15:16j``.
   * - ``bc_rd_valid``, ``bc_rd_nprb[7:0]``
     - in
     - Pulse: read the grid of ``nprb`` PRBs out and clear it.
   * - ``bc_bist_valid``
     - in
     - Pulse: one march operation on every bank.
   * - ``bc_bist_op``
     - in
     - 0 write, 1 read and compare.
   * - ``bc_bist_addr[7:0]``
     - in
     - Word address; operations at 128 and above are ignored.
   * - ``bc_bist_data``
     - in
     - Word value: all zeros or all ones.
   * - ``bc_bist_clear``
     - in
     - Pulse: clear the fail flags at the start of BIST.
   * - ``bc_bist_end``
     - in
     - Pulse: BIST has ended; sweep the banks to zero.
   * - ``st_credit``
     - out
     - Pulse: one more group of LANES tones is held (the last group of a
       symbol is padded).
   * - ``st_sym_done``
     - out
     - Pulse: the ingress has framed a symbol and freed its descriptor.
   * - ``st_err_short``, ``st_err_long``
     - out
     - With ``st_sym_done``: the symbol was short or long.
   * - ``st_rd_done``
     - out
     - Pulse: the final beat of the grid has been taken at ``est_*``.
   * - ``st_ready``
     - out
     - The partition is out of reset and its banks are zero. It rises at
       most 131 cycles after ``rst_core_n`` rises.
   * - ``st_idle``
     - out
     - Ingress, lanes, banks and egress hold nothing.
   * - ``st_bist_fail[11:0]``
     - out
     - Sticky fail flag of each bank.

Protocol
--------

The top sends each symbol's descriptor before its steps. An ingress holds
at most two descriptors; the top counts them and frees one at each
``st_sym_done``. The ingress holds ``tone_ready`` at 0 unless one of its
descriptors covers the next beat, so it takes no beat after the final beat
of its last descriptor's symbol.

The top counts ``st_credit`` pulses and issues a step only when every
enabled antenna holds a credit. A symbol has ``ceil(12*nprb/(K*LANES))``
steps, and its final step's lane mask marks the tones that are left. Steps
follow each other either in consecutive cycles or with at least two idle
cycles between them, and the last step of one symbol and the first step of
the next always have at least two idle cycles between them. A bank writes a
step's sums two cycles after it reads the word, so this spacing keeps every
read away from a write of the same word.

After the last step of a resource, the top sends ``bc_rd_valid``. The
partition waits until its accumulation pipeline is empty, then reads the
grid out as eight tones a beat through its four-beat egress FIFO, issuing a
bank read only when a FIFO entry is free, counting beats in flight. The
tones of beat ``n`` are cleared by masked writes of zero in the cycle in
which beat ``n+3`` is read, and the last three beats are cleared after the
final read. The top issues no step to the partition until ``st_rd_done``.

With ``bc_active`` at 0, the partition holds ``tone_ready``, ``est_valid``
and ``st_credit`` at 0 from registers outside its instance clock gate. The
instance gate closes only when ``st_idle`` is 1.

Bank mapping
------------

Subcarrier ``s`` of the grid (0 to 2,591, counted from the resource's first
PRB) is PRB ``p = floor(s/12)``, held in bank ``(s + p) mod 12``, word
``floor(p/2)``, bits ``32*(p mod 2)+31:32*(p mod 2)``. The tones of one step
fall in distinct banks for every comb, offset and LANES from 3 to 6, and
any eight consecutive subcarriers fall in eight distinct banks.

Each bank is a two-port 128x64 SRAM. Accumulation reads a word in cycle
``t``, registers the read data beside the SRAM in ``t+1``, and writes the
saturated sum with a 32-bit mask in ``t+2``. No bank reads and writes one
word in the same cycle in accumulation, readout or the zero sweep. The
bank's simulation model returns X for such a read.
