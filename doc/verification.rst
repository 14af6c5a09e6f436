Verification
============

The design is verified against the interface and partition pages, which
were written before the RTL. A bit-exact reference model turns them into
expected outputs, and a self-checking top-level testbench, written from the
pages by someone other than the RTL's author, compares every output beat,
every record and every register read with them. The bank wrapper's
simulation model returns X for a read of the word that is being written,
so a bank collision shows up as a mismatch in any run. The reference
model, its test vectors and the bank-mapping enumeration are in place. The
testbench and the project checks are planned, and no test has been run on
the RTL yet.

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
``BENCH FAIL``. All runs together must stay within 40 seconds, since the
netlist simulations and the mutant runs repeat them many times.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Run
     - Covers
     - Status
   * - ``test=workload``
     - Full load: four antennas, comb 2, 216 PRBs, S = 2, R = 4,
       resources back to back with ``estN_ready`` at 1. Prints
       ``FIGURE resource_cycles`` against the throughput limit and gives
       the activity for full-load power and IR.
     - planned
   * - ``test=partial``
     - ``u_ant0`` only, comb 12, 24 PRBs, S = 12, R = 4. Other antennas
       hold ``toneN_ready`` at 0. Activity for the partial-load ratio.
     - planned
   * - ``test=idle``
     - Table loaded, clock running, no resource active. Activity for the
       idle ratio.
     - planned
   * - ``test=combs``
     - Every comb and offset, PRB counts whose tone count is not a multiple
       of ``LANES``, 1 and 216 PRBs, nonzero ``m0``, a range of S and R and
       scale shifts, one tone per symbol with S of 1.
     - planned
   * - ``test=stalls``
     - Random ``toneN_valid`` gaps and ``estN_ready`` stalls, one-cycle
       stalls in readout, a stall on one antenna stalling all.
     - planned
   * - ``test=framing``
     - Short, long and unterminated symbols, the error flags in the records
       and in ``ERR``, input discarded up to ``toneN_first`` after a core
       reset.
     - planned
   * - ``test=muted``
     - Muting patterns, disabled resources, ``NUM_RES``, a walk with no
       runnable resource, ``ant_en`` changed between resources with a beat
       offered one cycle before the gate opens, ``run`` cleared.
     - planned
   * - ``test=saturation``
     - Full-scale tones at 45 degree phasors with the largest hit count of
       each comb, including ``S`` below ``K`` and ``S`` not a multiple of
       ``K``, where the sums come nearest the clamp.
     - planned
   * - ``test=resets``
     - Each reset alone and both together at their minimum lengths, in
       mid-traffic, in each cycle of a register read and write, from a
       random state, with an access in the first cycle after each reset.
       A core reset in mid-resource followed by a full resource. Reset to
       ready within its limit.
     - planned
   * - ``test=regs``
     - Every register, its reset value and access type, unmapped addresses,
       ``CFG`` and ``REC`` access, register writes meeting scheduler reads
       of ``cfg_ram``.
     - planned
   * - ``test=bist``
     - March C- on a clean design, faults injected through the SRAM
       simulation models, ``CFG`` and ``REC`` access during BIST, and
       traffic after BIST.
     - planned

The testbench may rename runs. The review table uses these names.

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

Project checks
--------------

Short scripts of the project cover what the sign-off command does not.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Check
     - What it does
     - Status
   * - four-state reset check
     - Simulates each level from an unknown state through reset and
       checks that no control output (``toneN_ready``, ``estN_valid``,
       ``estN_last``, ``reg_ack``) is unknown afterwards.
     - planned
   * - scan shift simulation
     - Shifts a pattern through each of the 36 chains of the final netlist
       and checks each chain's length and contents.
     - planned
   * - flat timing
     - Times both levels together from their final netlists and
       parasitics, and reports insertion delay and skew over every sink
       of ``clk_core``.
     - planned
   * - targets
     - Utilization, SLVT share, gated-flop share and the idle and partial
       power ratios.
     - planned
   * - partition global route
     - Routes the partition globally with no overflow and keeps its
       congestion map.
     - planned

What is not covered
-------------------

* Capture-mode timing, until scan insertion.
* Capture patterns and their fault coverage. Only shift is simulated.
* Metastability in simulation. The crossings are checked by structure in
  sign-off, not by simulating their timing.
* SRAM timing and power. The SRAM views are abstract and typical-only, and
  the power views are scaled, so the figures that rest on them are
  estimates.
* The symbol buffer and the estimator, which the testbench stands in for.
