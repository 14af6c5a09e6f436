Verification
============

The design is verified against the interface and partition pages, which
were written before the RTL. A bit-exact reference model turns them into
expected outputs, and a self-checking top-level testbench, written from the
pages by someone other than the RTL's author, compares every output beat,
every record and every register read with them. The bank wrapper's
simulation model returns X for a read of the word that is being written,
so a bank collision shows up as a mismatch in any run. The reference
model, its test vectors, the bank-mapping enumeration and the testbench are
in place, and every testbench run passes on the RTL.

Reference model
---------------

The reference model (``model/prs_model.py``) implements the arithmetic,
framing, scheduling and records of the interface page exactly. It checks
its Gold sequence against a second, shift-register form of the same
sequence. ``model/make_cases.py`` writes one folder of test vectors for
each testbench case in ``tests/cases/``, in the format described there.
The vectors are rebuilt from the model and never edited by hand.

Bank-mapping enumeration
------------------------

The bank-mapping enumeration of the reference model
(``model/check_mapping.py``) checks the mapping of the partition page
against the bank schedules. For every ``LANES`` from 3 to 6, every comb,
every offset and every PRB count, it checks that:

* The tones of one step are in distinct banks.
* Any eight consecutive subcarriers are in distinct banks.
* Two steps of one symbol two cycles apart share no bank word. Steps of
  different symbols are not enumerated, because the spacing rule keeps
  them apart.
* No readout clear meets a read of the same word, under a set of stall
  patterns, and every tone is cleared after it is read.
* The zero sweep writes every word that holds a tone.

It also runs wrong mappings and a fixed clear delay, which must fail, so
that you can see that the checks find faults.

Testbench runs
--------------

Each run prints its progress and ends with ``BENCH PASS`` or
``BENCH FAIL``. The sign-off command repeats the runs below on the
RTL, on the netlists and for every mutant, so they must stay within 40
seconds together. On the RTL they take under 3 seconds, and all of them pass
in the two-state and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - Full load: four antennas, comb 2, 216 PRBs, S = 2, R = 4, with
       ``estN_ready`` at 1. Prints ``FIGURE resource_cycles`` and fails a
       resource over the throughput limit.
   * - ``+test=partial``
     - ``u_ant0`` alone, comb 12, 24 PRBs, S = 12, R = 4. The other
       antennas are offered a beat that must never be taken.
   * - ``+test=idle``
     - Table loaded with ``run`` at 0: no beat taken, no estimate, no
       record.
   * - ``+test=combs``
     - Every comb, 1 to 13 PRBs, comb-tone counts that leave a partial step,
       nonzero ``re_offset`` and ``m0``. At 21 points ``tone0`` and
       ``tone3`` are held so that a symbol end on antenna 3 falls in each
       cycle around the one in which the next descriptor is sent. A point
       that the partitions cannot reach with the beats that they may take
       is dropped after 1,000 cycles without a beat; at six lanes all 21
       must be reached.
   * - ``+test=stalls +seed=7``
     - Random gaps in ``toneN_valid`` and drops of ``estN_ready``. Each
       antenna's input is also held alone for 150 cycles, and antennas 3
       and 2 hold their output for 300 cycles in one grid each, while
       ``REC_PTR`` is polled.
   * - ``+test=framing``
     - Short, long and unterminated symbols, the error flags in the records
       and in ``ERR``.
   * - ``+test=muted,saturation``
     - Muting patterns, a disabled entry and an empty occasion, then
       full-scale tones where the sums come nearest the clamp, and a
       resource of 129 hits a subcarrier (scale shift 9) whose grid the
       testbench computes from the arithmetic of the interface page.
   * - ``+test=resets +seed=3``
     - Each reset alone and both together at their minimum lengths, from a
       random state and in mid-resource, with an access in the first cycle
       after each, and a full resource after the restart.
   * - ``+test=regs +seed=5``
     - Every register, unmapped addresses, ``CFG`` writes during a walk of
       disabled entries, resets in every cycle of a transfer, ``ant_en``
       changed between resources, with ``tone3`` held late after antenna 3
       sat out an occasion, and register access and each reset alone in
       scan test mode with ``scan_en`` at 0, one register reset with the
       read's request still held.
   * - ``+test=handover``, run after ``framing`` as
       ``+test=framing,handover``
     - The handover from one resource to the next. No beat may be taken
       after an occasion stop, nor after ``run`` is cleared in the last
       symbol of a resource. While the first grid waits at the outputs,
       ``run`` is cleared, resource 1's entry rewritten, ``ant_en``
       narrowed or ``NUM_RES`` lowered, and each change must act on
       resource 1. Every run also checks that no beat of a resource is
       taken while an earlier grid is still due.
   * - ``+test=bist``
     - March C- on a clean design, ``CFG`` and ``REC`` access during BIST,
       and traffic after BIST. BIST is then started behind grids that wait
       for ``estN_ready``, and a core reset must return every BIST register
       to 0. In all three BIST runs, ``done`` must not come sooner than the
       2,560 cycles that March C- needs over the single-port ``cfg_ram``.
   * - ``+test=bist +sram_fault_a=u_ant1.*g_bank[4] +sram_fault_b=u_cfg_ram
       +sram_fault_c=u_ant3``
     - Faults in bank 4 of ``u_ant1``, in every bank of ``u_ant3`` and in
       ``cfg_ram``.
   * - ``+test=bist +sram_fault_a=u_ant2.*g_bank[11]
       +sram_fault_b=u_ant0.*g_bank[5] +sram_fault_c=u_rec_ram``
     - Faults in bank 11 of ``u_ant2``, in bank 5 of ``u_ant0`` and in
       ``rec_ram``.

The runs are twelve simulations, the most that the sign-off command takes.
``make bench-lanes`` repeats all twelve with the design built at
three lanes (``VADUZ_LANES`` 3) in the four-state simulator, and CI runs
it. Three lanes is the one size at which a beat's comb tones and the tones
held back can fill two groups in the ingress, which six lanes never shows.

The fault plusargs are read by the SRAM simulation models, which hold bit 3
of word 5 at 1 in every instance whose path contains the name. A ``*`` in
the name stands for any letters, because the final netlist's simulation
renames the levels between a partition and its banks
(``u_ant1.u_g_bank[4]...``), and backslashes of escaped names are skipped. The
testbench derives the expected ``BIST_STATUS`` and ``BIST_BANKN`` from the
same names. The review table refers to these runs by their ``+test``
value.

Sign-off checks
---------------

The sign-off command runs the testbench on the RTL and on the synthesized
and final netlists, the latter from three random start states and from all
ones. It draws mutants once the testbench first passes, and
the runs must catch them to its limits. From RTL freeze on, all runs
together must reach 90% of the RTL's lines and of its branches. It also
checks equivalence, clock-domain crossings, timing in every mode at the
slow and fast corners, the electrical limits, the layout and static IR
drop at both levels.

Surviving mutants
-----------------

Every mutant that survives a draw of the sign-off command is answered with a
better test, and the RTL is never changed to remove one. The partition's
draw places each mutant in all four partitions. Three survivors of the
first draws are caught by the present runs, and a fourth by a run added
for it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Location
     - Caught by
   * - ``sym_done_q[3]`` stuck at 1 in ``~sym_done_q[g]``, so the
       descriptor count of antenna 3 never rises
     - ``u_sched``, ``occasion_sched.v:601``
     - ``+test=stalls``. While ``tone3_valid`` is held, the other antennas
       free a descriptor and the top sends a third one that antenna 3 has
       no room for. Antenna 3 then runs out of descriptors and the run
       stops with "no beat moved for 20000 cycles".
   * - ``reg_write`` stuck at 0 in ``~reg_write``, so a write that meets a
       scheduler read is acknowledged unwritten
     - ``u_cfg_ram``, ``cfg_ram.v:35``
     - ``+test=regs``. ``CFG`` words written during the walk read back
       wrong ("CFG resource 1 word 7 written during a walk: read ffffffff
       from 103c, expected 13875853"). Over seeds 1 to 12, between 6 and
       12 of the 64 read-backs fail.
   * - ``fail[5]`` stuck at 0 in ``fail[b] <= 1'b1``
     - ``u_mbist_cmp`` of the partition, ``mbist_cmp.v:77``
     - The BIST run with a fault in every bank of ``u_ant3``
       (``BIST_BANK3`` reads ``0xFDF`` instead of ``0xFFF``), and the run
       with a fault in bank 5 of ``u_ant0``.
   * - ``y`` stuck at 0 in the scan test gate of the register reset, so
       the register domain stays in reset while ``test_mode`` is 1
     - ``u_rst_reg.u_bypass``, ``test_gate.v:9``
     - ``+test=regs``. The run enters scan test mode by the specified
       sequence, with ``scan_en`` at 0, and reads ``ID``, writes and reads
       ``NUM_RES``, and resets each domain alone. With the mutant the read
       of ``ID`` is never acknowledged.

The remaining survivors change no output that the interface defines under
any legal input, or change one only from a start state that the sign-off
simulation never has.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - Mutant
     - Location
     - Why it survives
     - Test or proof
   * - ``rst_n`` stuck at 1 in ``if (!rst_n)``, so ``a1_valid``,
       ``a2_valid``, ``x1_valid``, ``out_valid`` and ``read_issued`` of
       one bank lose their reset
     - ``u_ant0.g_bank[0].u_bank``, ``bank.v:102``
     - The lanes, the crossbar and the egress take the same staged reset
       on the same edge, and the instance clock runs through the reset.
       The bank's pipeline therefore drains in the first three cycles of
       the reset, and at most two accumulation writes complete that the
       original drops. The zero sweep after the release writes all 128
       words of every bank, so those writes always land before it and
       never reach a grid. The extra read flags only reach the egress,
       which is in reset, where ``est0_data`` may differ while
       ``est0_valid`` is 0.
     - Equivalent at the ports. No legal input leaves a stray write
       after the sweep.
   * - ``begin_read`` stuck at 1 in ``begin_read & no_beats``
     - ``u_ant3.u_egress``, ``egress.v:273``
     - ``beats`` is loaded at every readout start from ``bc_rd_nprb``,
       which the scheduler clamps to 1 to 216, so it is at least 2 from
       the first readout on. Before that it holds its power-up value,
       which the sign-off simulation sets to all ones. Only a power-up
       value of 0 lets antenna 3 report its first grid done at once. In
       four-state simulation the unknown ``done`` does not end the wait
       for the record either.
     - Caught by ``+test=stalls`` from an all-zero start: the ``REC_PTR``
       poll fails with "REC_PTR 1 with only 0 grids out on every enabled
       antenna" while ``est3_ready`` is held. The sign-off simulation
       cannot start there.
   * - ``rst_n`` stuck at 1 in ``~rst_n`` of the write clock gate's
       enable
     - ``u_ant0.g_bank[7].u_bank.u_ram``, ``rf_128x64.v:30``
     - The enable is ``wen | ~rst_n | mbist_en``, so the mutant differs
       only in reset cycles with ``wen`` at 0. The SRAM writes only on an
       edge with ``wen`` at 1, so those edges change nothing. The sweep
       after reset has ``wen`` set and opens the gate itself.
     - Equivalent. The term only keeps the write clock running in reset.
   * - ``start >= 7'd72`` stuck at 0
     - ``u_step_addr.g_lane[5]`` of the partition, ``step_addr.v:92``
     - ``start`` is ``12*5 + off`` for comb 12 and less for the smaller
       combs. The scheduler reduces every comb offset below K, even for a
       ``re_offset`` out of range, so ``start`` is at most 71 and the
       comparison is always 0.
     - Equivalent. At the partition's own ports it needs a
       ``bc_step_off`` of K or more, which is not a comb offset.
   * - ``a2_valid`` stuck at 1 in ``a2_valid & ~a2_half``, so the
       low-half write mask also follows a stale ``a2_half``
     - ``g_bank[0].u_bank`` of the partition, ``bank.v:164``
     - The mask matters only when the bank writes for another reason.
       BIST and sweep writes already enable both halves. A readout clear
       of the high half of word q then also writes 0 to the low half.
       Word q holds PRB 2q in its low half and PRB 2q+1 in its high half,
       one subcarrier of each per bank, and any eight consecutive
       subcarriers fall in distinct banks. So the low half has been read
       and cleared in an earlier beat, and no step reaches the partition
       until its readout has ended.
     - Equivalent. The extra clear only writes 0 over a half that is
       already 0.

Survivors of further draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two further draws at the top on the release sources (``--seed 2``, run m4,
and ``--seed 3``, run m5) left 18 survivors between them, 14 of all modules
and 4 of control logic. Six of them are now caught by checks added to the
runs, which test what the interface page states:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Location
     - Caught by
   * - ``fail`` of a bank not cleared by a core reset (draw 2, 16)
     - ``u_ant0.u_mbist_cmp``, ``mbist_cmp.v:73``
     - ``+test=bist``. BIST runs behind a held grid, and after a core
       reset ``BIST_STATUS`` reads ``0x4`` instead of 0.
   * - ``second`` stuck at 1, so the march skips its second access at
       each address (draw 3, 15)
     - ``u_mbist``, ``mbist_ctrl.v:112``
     - All three BIST runs: ``done`` comes after 1,741 cycles, under the
       2,560 that March C- needs over ``cfg_ram``.
   * - the register reset's scan bypass input stuck at 1, so the register
       domain never sees ``rst_reg_n`` in scan test mode (draw 3, 24)
     - ``u_rst_reg.u_bypass``, ``test_gate.v:9``
     - ``+test=regs``. A register reset with the read's request held
       leaves ``reg_ack`` at 1 in its seventh cycle.
   * - ``~sym_done_q[g]`` stuck at 1 in the descriptor count (draw 2, 93)
     - ``u_sched``, ``occasion_sched.v:601``
     - ``+test=combs``. A symbol end on antenna 3 in the cycle of a
       descriptor leaves the count one high, and the run stops with "no
       beat moved for 20000 cycles".
   * - ``antenna_active[3]`` stuck at 1 in the credit count (draw 3, 91)
     - ``u_sched``, ``occasion_sched.v:596``
     - ``+test=regs``. Antenna 3 sits out an occasion and is held late in
       a later one, and the run stops with "no beat moved for 20000
       cycles".
   * - the comparison of the hit count in the scale shift inverted
       (draw 2, 98)
     - ``u_sched``, ``occasion_sched.v:275``
     - ``+test=muted,saturation``. The resource of 129 hits comes out at
       half scale.

The other twelve change no output that the interface defines under any
legal input:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Mutant
     - Location
     - Why it survives
   * - ``bist_data`` inverted (draw 2, 9)
     - ``u_ant1``, ``prs_antenna.v:137``
     - The bank march writes and expects the same complemented data, so
       each compare gives the same result, and a stuck bit is still found
       one element later. The sweep writes zeros before ``done``. Only
       the cycle in which a fail bit first rises differs, and the
       interface gives no march rate and no meaning to ``BIST_BANKN``
       before ``done``.
   * - the flush condition ``total != LANES4`` with a constant bit
       inverted (draw 2, 13) or ``total[1]`` stuck at 0 (draw 3, 9)
     - ``u_ant2`` and ``u_ant3``, ``ingress.v:343``
     - The framer always spends a cycle without a beat after a symbol's
       final beat, so a false flush emits nothing. At most it holds the
       first beat of the next symbol one cycle, which is a legal stall.
       Beats, records and the workload's cycle count are unchanged.
   * - the positive clamp value ``0x7fff`` read as ``0x7ffe`` (draw 2, 27)
     - ``u_ant1`` bank 11, ``bank.v:149``
     - With every field in range no sum reaches the clamp (the largest
       partial sum over up to 378 hits is 23,296), and the interface
       leaves the grid undefined when a field is out of range.
   * - ``rem`` of lane 2 loaded on idle cycles as well (draw 3, 90)
     - ``u_ant2.u_step_addr``, ``step_addr.v:114``
     - With six lanes, ``rem`` only drives a carry at 12 or more, which it
       never reaches once loaded. It has no reset. From the all-ones start
       of the sign-off simulation the mutant loads 3 in the first core
       reset. In the four-state simulator ``rem`` starts unknown, and the
       workload, small and stalls runs then give unknown ``est2_data``
       with the mutant, but the sign-off runs are two-state.
   * - ``~rst_n`` dropped from the write clock gate's enable (draw 2, 15)
       or from the read clock gate's (draw 3, 2)
     - ``u_ant3`` bank 6, ``rf_128x64.v:30`` and ``:23``
     - As for bank 7 of ``u_ant0`` above: the gate opens on more edges
       with ``wen`` (or ``ren``) at 0, and the SRAM ignores those edges.
   * - the clock of the write gate of bank 9 inverted (draw 3, 5)
     - ``u_ant0``, ``clk_gate.v:10``
     - Every write lands half a cycle sooner with the same inputs, because
       each input of the write port comes from a register of the rising
       edge. Only a read of the same word on the same edge could see it,
       and the bank schedule never makes one.
   * - ``st_rd_done`` loses its reset (draw 3, 92)
     - ``u_ant0``, ``prs_antenna.v:469``
     - The extra pulse leaves the partition at its first reset edge and
       reaches the top while the scheduler is still in reset.
   * - the lane clock gate always open (draw 3, 103)
     - ``u_ant2`` lane 5, ``lane.v:45``
     - The lane's data registers load while it is idle, but its valid bits
       do not change, and an idle lane presents bank 15, which the
       crossbar never selects.
   * - ``meta_n`` of the register reset synchronizer stuck at 1 (draw 2,
       22)
     - ``u_rst_reg``, ``reset_sync.v:16``
     - The register domain leaves reset after three ``clk_reg`` edges
       instead of four, so the first acknowledge comes one cycle sooner.
       The interface sets no such latency, so the testbench cannot hold
       the synchronizer's depth. The sign-off's crossing check reads the
       synchronizer's structure in the RTL.
   * - ``job_busy & job_base`` stuck at 1, so ``lane_init[0]`` loads on
       every edge (draw 2, 90)
     - ``u_phase``, ``phase_gen.v:103``
     - The value is read only at job count 5 and at ``sym_load``. Between
       the load at count 4 and that read, ``theta0``, ``rep_beta`` and
       ``offset_product`` cannot change, because the scheduler starts no
       symbol set-up while a job or a full shadow is pending.

Output traces of every port in every cycle after reset, ``estN_data`` and
``reg_rdata`` outside their valid cycles included, were compared between
the design and mutants 2, 5, 15, 92 and 103 of these draws over the twelve
runs and further seeds of the resets and stalls runs, and were equal. These
comparisons and a k-induction proof of the phase generator's case were
made outside the repository and are not kept.

With the added checks, the same draws were made again on the same sources
(``signoff run signoff/vaduz_prs.toml --only mutants --seed N``):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (runs m4, m5)
     - After (runs m6, m7)
   * - ``--seed 2``, all modules
     - 24 of 30 (80%)
     - 25 of 30 (83%), under the 85% bar
   * - ``--seed 2``, control logic
     - 17 of 20
     - 19 of 20
   * - ``--seed 3``, all modules
     - 25 of 30 (83%)
     - 27 of 30 (90%)
   * - ``--seed 3``, control logic
     - 16 of 20
     - 17 of 20

The five survivors that keep the second draw under its bar are the ones
argued above (draw 2, 9, 13, 15, 22 and 27). The command could not prove
them equivalent on a design of this size, and the testbench cannot see
them, so that draw stays under its bar. The sign-off runs' own draw is
unchanged: 29 of 30 and 18 of 20 at the top (run f1).

Occasion stop
-------------

The occasion stop of release 1.1 is tested by a sequence of the testbench.
The model's register class writes the expected reads of the ``stop`` case
(``tests/cases/stop/reads.hex``). The sequence runs inside
``+test=regs +seed=5``, and ``+test=stop`` runs it alone. Every register read is
compared with the model. The sequence:

* reads ``ID`` (0x50525302), ``OCC_STOP`` and ``STATUS`` after reset;
* arms ``OCC_STOP`` at 1 after more than ten idle cycles, with the root
  gate closed, and expects the count to expire after one walk (E1);
* runs a count of 3 over muted occasions and a walk with no runnable
  resource (the ``stop`` case);
* disarms a count of 2 after one walk, walks on, and arms it again;
* writes ``OCC_STOP`` in the walk-end cycle and one cycle before it;
* writes ``CTRL`` in the expiry cycle and one cycle after it, with
  ``stop_hit`` set and then cleared by an ``OCC_STOP`` write (E2);
* reads ``STATUS``, ``OCC_STOP`` and ``CTRL`` in the expiry cycle;
* resets the core alone, and then the register port alone, in mid-count;
* clears ``run`` before the count expires, and starts again.

An access is placed on the walk-end cycle from the ports: the grids wait at
the outputs and are let go a chosen number of cycles after a ``clk_reg``
edge of fixed phase, and a search with ``CTRL`` reads finds the offset at
which the expiry meets the access.

In release 1.1 the change was a patch that make applied to a copy of the
project, with the ECO on the routed top. The sign-off command's run of the
ECO'd top in that copy (run e2) gave these results on the patched RTL, the
patched RTL's synthesized netlist and the ECO's final netlist. Run f2 repeats the function checks
with the checks added for the further mutant draws, on the same netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run e2)
     - With the added checks (run f2)
   * - bench, twelve runs on the RTL
     - pass
     - pass
   * - gatesim, the twelve runs on the synthesized and the ECO's netlist,
       from three random starts and all ones
     - 24 of 24 pass
     - 24 of 24 pass
   * - coverage of all runs
     - 99.2% of lines and 96.9% of branches; no line or branch of the new
       logic in ``reg_port`` and ``occasion_sched`` is left uncovered (the
       only uncovered point of ``reg_port`` is the handshake's ``default``
       arm, as in 1.0.1)
     - 99.2% of lines and 97.1% of branches
   * - mutants, the command's draw
     - 29 of 30 (96.7%) and 18 of 20 in control logic (90%); one mutant of
       the draw lies in the new logic (``stop_count[8]`` inverted) and
       ``test=regs`` catches it; the survivors are the release's three
       below
     - the same
   * - equiv, the ECO's netlist against the patched RTL's synthesized
       netlist
     - equal
     - not repeated (no netlist changed)
   * - rtl, the ECO's netlist against the patched RTL
     - equal
     - not repeated (no netlist changed)

The command's draw holds a single mutant of the new logic, which is not a
measure of how well the sequence tests the change. A further draw on the
patched sources (``--seed 3``, run m3) placed no mutant in the new logic
and caught 25 of 30 (83%, under the 85% bar), with the control draw
passing. Its five survivors lie in release logic that the change does not
touch, and are the survivors of the same draw on the release sources
(run m5, ``Survivors of further draws`` above).
With the added checks the same draw on the patched sources (run m8) passes
its bars: 27 of 30 (90%) and 17 of 20 in control logic.

Release 1.2
-----------

Each of the three RTL mends of release 1.2 has a check that fails on the
RTL of release 1.1 and passes on the mended RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault of release 1.1
     - Check
     - On release 1.1's RTL
   * - Beats taken with no descriptor
     - ``+test=handover``: no beat after an occasion stop until the next
       walk, none of a resource that never runs after ``run`` is cleared in
       the last symbol, and the restarted grids
     - barred beats taken on every antenna after the stop and after the
       clear
   * - Next resource started during the readout
     - every run: no beat of a resource while an earlier grid is still due;
       ``+test=handover``: ``run`` cleared, resource 1's words 1 to 5,
       ``ant_en`` 0x3 and ``NUM_RES`` 1 written while the first grid is
       held
     - the first beat of resource 1 taken while est0 owes resource 0's
       grid, in seven runs; in the handover run wrong grids, records and
       ``REC_PTR``
   * - A lost comb tone at three lanes
     - ``make bench-lanes``, every run with ``VADUZ_LANES`` 3
     - 7 of 12 runs fail (combs and workload hang, the others read wrong
       grids)

In the handover run's restart after the stop, release 1.1's grid came out
right, because the three beats taken early were framed in order. Only the
check that no beat is taken after the stop catches that part. Resource 1 of
the held-grid parts has R = 1, so the new ``beta`` of part (b) does not
show in its grid, and only words 1 to 4 are tested there.

The sign-off runs on the release's sources and layouts (p32 and t32):

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (p32)
     - Top (t32)
   * - bench, on the RTL
     - pass
     - pass
   * - gatesim, the synthesized and final netlists from three random
       starts and all ones
     - 24 of 24
     - 24 of 24
   * - coverage
     - 99.5% of lines, 94.4% of branches
     - 99.2% of lines, 96.9% of branches
   * - mutants, the command's draw
     - 28 of 30 and 20 of 20 in control logic
     - 29 of 30 and 18 of 20 in control logic
   * - equiv and rtl
     - equal
     - equal

A further draw at the top (``--seed 2``, run m9) caught 25 of 30 (83%,
under the 85% bar), with the same five survivors as on release 1.1's
sources (run m6, `Survivors of further draws`_).

Project checks
--------------

Short scripts of the project cover what the sign-off command does not.
``make checks`` runs them on the final netlists and parasitics of the
sign-off runs, and ``make shift-final`` runs the scan shift and capture
simulations. The result is that of the clean release run p28/t28. The
last column names the bad input on which each check was seen to fail, with
the figures of ``make checks-bad`` on the layouts of that run.
``make checks-bad`` writes the bad inputs of ``flat_timing``,
``gated_flops``, ``power_ratios`` and ``reset_xcheck`` and passes only if
each of these checks fails on them for the reason expected.

.. list-table::
   :header-rows: 1
   :widths: 18 40 22 20

   * - Check
     - What it does
     - Result (p28, t28)
     - Bad input that failed
   * - ``reset_xcheck``
     - Simulates both levels from an unknown state through reset and
       checks that no control output (``toneN_ready``, ``estN_valid``,
       ``estN_last``, ``reg_ack``) is unknown afterwards.
     - pass
     - the partition netlist with the egress valid flop fed from its own
       output, so that it keeps its unknown start value (``est0_valid``
       to ``est3_valid`` unknown)
   * - ``shift-final``
     - Shifts a pattern through each of the 32 chains of the final
       netlists and checks each chain's length and contents. Then loads
       one pattern, captures one edge of ``clk_core`` and of ``clk_reg``
       with the resets released, and checks the unloaded bits against each
       flop's D pin at the edge.
     - pass, 32 chains of 1,288 to 1,290 flops, capture with 12,529 of
       41,161 ``clk_core`` flops changed
     - the same netlist with chain 0 cut, and with the scan enable of the
       scheduler flops tied to 1 (263 capture errors in t28), which fail
       as they must
   * - ``flat_timing``
     - Times both levels together from their final netlists and
       parasitics, setup and hold at SS and FF, in the functional, shift,
       BIST and capture modes, and checks that a clock edge reaches every
       register. The open timer passes no rising edge through a clock gate
       whose enable or test enable the mode holds at 1, so the check
       declares such a pin rising as soon as the case analysis holds it.
     - pass, worst setup +16.5 ps (SS) and hold +9.1 ps (FF), every
       register clocked in every mode
     - the functional constraints with 30 ps more setup and 32 ps more
       hold uncertainty (setup -13.5 ps at SS, hold -22.9 ps at FF), and
       the clock of one bank's data registers stopped (128 registers
       unclocked)
   * - ``clock_tree``
     - Insertion delay and skew over every sink of ``clk_core`` at both
       levels at SS, and that every sink but the scan lockup latches
       takes the rising edge.
     - pass, insertion 497.6 ps, skew 78.4 ps
     - a lockup latch renamed as an ordinary latch (1 falling-edge sink)
   * - ``vt_share``, ``gated_flops``, ``floorplan_targets``
     - SLVT share of all cells, flops behind a clock gate, the partition's
       starting utilization and the channels between partitions.
     - pass, SLVT 8.8%, gated 99.6%, 62.7% at start, channels 5.7 to
       5.9 um
     - every cell of the partition made SLVT (89.9%), one top cell moved
       into a channel, and every clock gate's enable tied to 1 (0% gated)
   * - ``power_ratios``
     - Standard-cell power at TT from simulated activity of the final
       netlists: full load, idle and partial load.
     - pass, idle 0.6% and partial 17.2% of 212.6 mW
     - every clock gate's enable tied to 1 (idle 48.6% and partial 54.7%
       of 216.6 mW)
   * - ``ir_rule``
     - Static drop of both levels solved flat, each partition's cells and
       supply wiring placed into the top, against 3% at 1.25 times full
       load.
     - pass, 1.61% (VDD) and 2.36% (VSS) at 1.25 times full load
     - the p19 partition with the first top mesh (3.09% and 4.07%)
   * - ``sram_power``
     - Reads each scaled SRAM view back through the timer against its
       required power.
     - pass, 2.0, 1.6 and 1.0 mW
     - the shipped view (in CI)

What is not covered
-------------------

* Fault coverage. One capture pattern is simulated for each clock, which
  shows that capture works, but no ATPG has been run.
* Metastability in simulation. The crossings are checked by structure in
  sign-off, not by simulating their timing.
* SRAM timing and power. The SRAM views are abstract and typical-only, and
  the power views are scaled, so the figures that rest on them are
  estimates.
* The symbol buffer and the estimator, which the testbench stands in for.
* Mutants beyond the sign-off draw. The sign-off runs draw their mutants
  with the default seed, and the bench catches enough of them. Of two
  further draws at the top, ``--seed 3`` now passes its bars (27 of 30)
  and ``--seed 2`` stays under them (25 of 30, 83%) on five survivors
  that no legal input shows (``Survivors of further draws``). The proof
  and trace comparisons behind those arguments were not kept.
* DRC of the whole die. Each sign-off run checks a fifth of the 10 um
  windows. On release 1.2's layouts, the sign-off runs and further draws
  (runs d1 and d2) reached 154 of the partition's 192 windows in ten draws
  and 373 of the top's 962 in three, with no violation. The 38 partition
  windows never drawn hold 4,699 standard cells; of the 589 top windows
  never drawn, 5 hold top standard cells (86 in all) and the others lie
  over the partitions and SRAMs. The windows never drawn were not
  checked.
