Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it. They worked concrete cases through the plan and recomputed
its budgets, and each fault below comes with the case that fails. Every
fault was fixed in the plan or the specification, and no requirement was
relaxed. R1 to R12 are the review's findings, and F1 to F6 were found
later. E1 to E4 are the findings of the same review of the release 1.1
change (the occasion stop count, made as an ECO on the routed top of
release 1.0.1). "Covered" means that the named testbench runs pass on the RTL in the
sign-off command's bench check and that the enumeration passes; layout
findings stay planned until their sign-off run exists.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 29 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Banks were cleared only by readout. After power-up, BIST, scan, or
       a core reset in mid-resource (after symbol 5 of 8 at full load),
       the next resource added onto old or unknown contents.
     - high
     - All 128 words of the twelve banks are written to zero in parallel
       after every core-reset release and at the end of BIST, with ready
       and credits held at 0.
     - ``test=resets``, ``test=bist``, netlist simulation from random
       starts
     - covered (testbench, and sign-off gatesim on the final netlists of
       both levels, runs p28 and t28)
   * - R2
     - Credits counted only full groups. At ``LANES`` 6, comb 12 and 100
       PRBs a symbol has 16 groups and 4 tones, so the 17th step never
       came and the block hung. A short symbol or a missing ``last``
       shifted every later group.
     - high
     - Symbols are framed by ``toneN_last`` against ``12*nprb``. The final
       group is padded and credited, and a lane-valid mask stops the
       unused lanes' writes. Short symbols are padded and long ones dropped
       up to ``last``, and both are flagged.
     - ``test=combs``, ``test=framing``
     - covered
   * - R3
     - With read-and-clear readout and one output register, a one-cycle
       drop of ``estN_ready`` lost 16 to 24 tones that were already
       cleared.
     - high
     - Four-beat egress FIFO, read control on a registered copy of
       ``estN_ready``, and a bank read issued only for a free FIFO entry,
       counting beats in flight.
     - ``test=stalls``
     - covered
   * - R4
     - The two halves of a word are read one or two beats apart, so a
       clear one or two cycles after a read could write a word in the cycle
       in which it is read. The SRAM views define no result for that.
     - medium
     - Clear three beats after the read (now tied to a later read, see
       F3). The bank's simulation model returns X for such a read.
     - bank-mapping enumeration of the reference model, every testbench
       run
     - covered
   * - R5
     - Clock gates stayed closed during the synchronous reset and in BIST,
       so gated flops were never reset and BIST never clocked the banks. A
       partition stopped in mid-readout repeated its last beat, and a
       stopped partition kept ``tone_ready`` at 1 and swallowed beats.
     - high
     - Gate enables ORed with the synchronized reset and with
       ``mbist_en``. The instance gate closes only when the partition is
       idle, and ready, valid and credits are held at 0 by ungated flops
       while it is stopped.
     - four-state reset check, ``test=muted,saturation``,
       ``test=partial``, ``test=regs``, the three ``test=bist`` runs
     - covered (testbench, and the four-state reset check on the final
       netlists, run t28)
   * - R6
     - A core reset between the core raising the acknowledge and the
       register side sampling it returned read data 0. A toggle handshake
       replayed the last write after a core reset. Leaving shift left a
       random pending request, which was then performed.
     - high
     - Four-phase handshake. The core-side acknowledge and read data are
       on the register reset, and a request pending during a core reset is
       performed once after it. Mode pins change only with both resets
       asserted (for ``scan_en`` see F4).
     - ``test=resets``, ``test=regs``
     - covered
   * - R7
     - A shift of log2(S*R/K) ignored the rotation gain. The tone
       (32767, -32767) at a 45 degree phasor gives I = 46,338, so four
       repetitions saturated about 29% low.
     - medium
     - One more bit of scale shift for the rotation gain. The hit count
       was later corrected from S*R/K to R*ceil(S/K), because S*R/K
       undercounts when S is not a multiple of K (S = 1, K = 2 and R = 4
       hit a subcarrier four times, not twice). The exact rule is on the
       interface page.
     - ``test=muted,saturation``
     - covered
   * - R8
     - With one M8 and M9 strap per net every 50 um and each bump as one
       source point, a sheet model gave 11.4% drop against the top's
       share.
     - high
     - M8 and M9 straps 2 um wide every 8 um per net, bumps modelled as
       pad footprints, and the limit shared out as 1.8% at the top and
       0.6% in a partition at full load. In the partition, two pairs of M5
       straps in every channel between bank pairs and M6 straps every
       5.4 um.
     - sign-off ir at both levels on the full-load workload, and the
       project's flat IR check over both levels
     - covered: 0.34% and 0.38% in the partition (p28), and 1.61% (VDD)
       and 2.36% (VSS) at 1.25 times full load over both levels (flat
       check, run t28). The top's own sign-off ir figure stays open as a
       tool item, see ``signoff/pending``
   * - R9
     - The shipped SRAM Liberty gives 1.345 pJ a clock edge, about 3.8
       times the required SRAM power, so IR analysis would see 245 to
       330 mW instead of about 140 mW.
     - medium
     - Run-time Liberty copies scaled to the required figures and named in
       the sign-off configuration. Read and write clocks gated separately.
       IR figures reported as estimates.
     - ``check-sram_power`` (each scaled view read back by the timer
       against its figure), sign-off power and ir at both levels
     - covered: the scaled views give 2.0, 1.6 and 1.0 mW; the power and
       IR figures on them are estimates
   * - R10
     - The root gate sits about 30 ps into the tree, but its enable came
       from a register balanced at about 550 ps, giving -57 ps of setup
       slack at SS with RVT cells.
     - medium
     - Enable computed one cycle early and launched from a register clocked
       ahead of the balanced tree, with the offset in the clock budget.
     - sign-off timing, gating check at SS after the clock tree
     - covered: sign-off slack and clocks at the top (t28) with the enable
       register on its early tap
   * - R11
     - M5 is vertical, so along the bank row only M6, and M4 and M2 beside
       the banks, can carry the buses. 506 to 634 wires needed 1.8 to 2.2
       times the M6 of the strips.
     - medium
     - Write bus on M6 over the banks, read bus cut to 256 wires, wide-pitch
       M6 straps over the row, and a track budget per layer.
     - partition global route with no overflow, congestion map kept
     - covered: no overflow and no router violation with the read bus
       stages kept at their banks (run p16e)
   * - R12
     - The partitions ended at the die's east edge, so the top had no rows
       for the 1,036 buffers of the estimate ports.
     - medium
     - A strip of top rows about 5 um wide along the east edge.
     - sign-off electrical at the top
     - covered: electrical passes at the top (t28)
   * - F1
     - After a core reset the ingress threw away the first valid symbol, so
       every later resource was one symbol out.
     - high
     - ``toneN_first`` marks the first beat of an occasion. After a core
       reset the ingress discards beats up to that beat and keeps it.
     - ``test=resets``, ``test=framing``
     - covered
   * - F2
     - The Gold sequence started at index 0 on the resource's first PRB
       instead of at the resource's own index.
     - high
     - The ``m0`` field, and an advance of ``1600 + 2*m0`` at each symbol
       start.
     - ``test=combs`` with nonzero ``m0``
     - covered
   * - F3
     - With a fixed clear delay of three cycles, a one-cycle output stall
       made a readout read meet a clear of the same word.
     - medium
     - Beat ``n`` is cleared with the read of beat ``n+3``, and the last
       three beats after the final read.
     - bank-mapping enumeration of the reference model, ``test=stalls``
     - covered
   * - F4
     - Scan could not capture logic, because ``scan_en`` could fall only
       during reset.
     - medium
     - ``scan_en`` may change while ``test_mode`` is 1 with the resets
       released. Capture has its own constraints, with both resets timed
       as synchronous inputs.
     - scan shift and capture simulations on the final netlists,
       ``test=regs`` in scan test mode, capture timing in the flat timing
       check
     - covered: shift passes on all 32 chains, one capture edge of each
       clock with the resets released changes 12,529 of 41,161
       ``clk_core`` flops as their D pins give, and capture meets setup
       and hold at SS and FF (run t28). Fault coverage is not measured
   * - F5
     - The asynchronous assertion of a reset reached synchronous resets and
       clock-gate enables at a time unrelated to the clock, which could
       corrupt a ``cfg_ram`` write or glitch a gate.
     - high
     - Two ordinary flops after each synchronizer, which alone drive the
       synchronous resets and gate enables.
     - ``test=regs`` (core reset in each cycle of a ``CFG`` write),
       sign-off timing and clock-domain crossing check
     - covered (testbench, sign-off slack and crossings at the top)
   * - F6
     - A bank writes two cycles after its read, so two steps that hit one
       word two cycles apart (a one-cycle gap in the step stream, or
       consecutive symbols with one tone each) read the word while it is
       written.
     - high
     - Steps back to back or at least two idle cycles apart, and at least
       two idle cycles between symbols.
     - bank-mapping enumeration of the reference model (steps within a
       symbol), ``test=combs`` with one tone per symbol (steps across
       symbols)
     - covered
   * - E1
     - The new count flops are placed on the nearest clock leaf, which beside
       the scheduler is the root-gated clock. The host arms ``OCC_STOP`` on
       an idle block: the one-cycle write strobe rises with ``pending``, the
       root gate opens one edge late, the write is lost, and the block then
       walks without limit.
     - high
     - The new flops take the ungated branch of ``clk_core`` that clocks
       ``run_q`` and ``core_state``, behind a clock gate of their own whose
       enable includes the synchronized core reset. The ECO stage clocks the
       gate from the nearest ungated leaf and fails if a new flop's clock
       passes the root gate or the early branch.
     - ``test=regs`` (``OCC_STOP`` armed at 1 after more than ten idle
       cycles) on the RTL and on the ECO netlist, sign-off bench and
       gatesim; the ECO stage's clock path query, run e2
     - covered (testbench on both netlists, ECO stage)
   * - E2
     - The host changes ``ant_en`` while running by writing ``CTRL`` with
       ``run`` = 1. The write lands in the expiry cycle, the written run bit
       stands, the count reaches 0 (disarmed) and the block runs without
       limit, with nothing to show that the count expired.
     - medium
     - The automatic clear wins over the run bit of a ``CTRL`` write in the
       same cycle, and the written ``ant_en`` is taken. A sticky
       ``STATUS[4]`` (``stop_hit``) is set by the expiry and cleared by a
       write to ``OCC_STOP`` or a core reset.
     - ``test=regs`` (``CTRL`` written in the expiry cycle and one cycle
       after it, ``stop_hit`` set and cleared) on the RTL and on the ECO
       netlist
     - covered (testbench on both netlists)
   * - E3
     - The released top is filled, so no site is free. Placing the new cells
       either moves start cells or removes fill, and both fail a frozen
       placement that names every start cell.
     - high
     - The ECO removes fill only where a new cell goes, places only the new
       cells, and fills the rows again after routing. Removed and inserted
       fill are counted apart from the added cells. The sign-off command
       leaves fill out of its placement comparison, so the fill needs no
       ``except`` entry there (an entry that matches no change fails).
     - sign-off frozen (placement: no start cell moved or removed), drc
       and lvs of the ECO configuration, run e2
     - covered (sign-off of the ECO'd top)
   * - E4
     - The ECO lengthens the read-data paths into ``rdata_hold`` and the path
       into ``run_q``. A stock timing repair then removes, resizes or
       rewires start cells, and legalization moves their neighbours, which
       the frozen placement forbids.
     - medium
     - Start cells and nets are dont_touch and firm during the ECO, and
       repair acts on new cells and nets only. The slack into ``rdata_hold``
       is read first: the tight paths come from the scheduler state, not
       the SRAMs, so on bits 4 to 6 the term enters at the input of the
       released read data's last inverter, through a NAND gate beside it,
       and on the other bits at the D pin.
     - sign-off slack and frozen of the ECO configuration, run e2
     - covered (sign-off of the ECO'd top)
