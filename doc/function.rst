Function
========

The four antennas are processed in lockstep. The top computes everything
that the antennas share (the scrambling bits, the phasors and the symbol,
readout and BIST commands) once, and broadcasts it to the four partitions.
Each partition takes one antenna's tones, processes them in its lanes and
accumulates them in its own banks. The behaviour at the ports is fixed by
the interface and partition pages. This page shows how the units produce
it. ``LANES`` is 6 here, and the design is written for any value from 3 to
6 so that the size can be set after the first synthesis. The define
``VADUZ_LANES`` sets it for both levels and the testbench (6 when it is
not given), and ``make bench-lanes`` runs every bench run at 3.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``reg_port``
     - Request/acknowledge register port on ``clk_reg``. The request crosses
       into ``clk_core`` through a synchronizer, and the acknowledge and
       read data cross back. The core-side acknowledge and read data are
       reset by the register domain's reset, not by the core reset, so an
       acknowledge stays with its data whichever domain is reset.
   * - ``occasion_sched``
     - Walks the resource table once per occasion while ``run`` is 1 and
       skips disabled and muted resources. It copies a resource's entry from
       ``cfg_ram`` when the resource starts, sends the symbol descriptors,
       issues steps against the partitions' credits, starts the readout and
       writes the record. Its state and the credit and descriptor counters
       run on the ungated clock.
   * - ``cfg_ram``
     - Resource table, one single-port ``fakeram_256x128``. The register
       port and the scheduler share its port.
   * - ``rec_ram``
     - Record ring, one single-port ``fakeram_256x64``.
   * - ``gold_gen``
     - Gold sequence of the symbol, ``2*LANES`` bits a step. At each symbol
       start a jump-ahead matrix advances both shift registers by
       ``1600 + 2*m0`` steps.
   * - ``phase_gen``
     - One 24-bit phase accumulator per lane and a cosine and sine generator
       with 16-bit outputs.
   * - ``bcast``
     - One registered copy of the broadcast for each partition. A copy is
       clock-gated while its antenna is off.
   * - ``mbist_ctrl``
     - March sequencer. It prepares each march step once, applies it to
       ``cfg_ram`` and ``rec_ram`` itself and broadcasts it to the
       partitions.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``ingress``
     - Input register at the west edge, a FIFO, comb extraction and a
       gearbox that packs the comb tones into groups of ``LANES``. It frames
       symbols and returns one credit per group.
   * - ``lane`` (x ``LANES``)
     - Descrambling, complex multiplication by the phasor, scaling and
       rounding.
   * - ``wr_xbar``
     - Routes each lane's tone to its bank. Registered at the bank side.
   * - ``bank`` (x 12)
     - One two-port ``fakeregfile_128x64``. Accumulates by read-modify-write
       and is read and cleared in readout.
   * - ``rd_xbar``
     - Gathers eight consecutive subcarriers a cycle from eight banks.
   * - ``egress``
     - Four-beat FIFO and output register of the 256-bit estimate stream.
   * - ``mbist_cmp``
     - Applies the broadcast march steps to the twelve banks and compares
       the read data locally.

Symbol processing
-----------------

For every symbol, the scheduler sends a descriptor (comb, comb offset and
PRB count) to each enabled partition and loads the generators. The Gold
sequence is advanced to the resource's first comb tone, and lane ``j``'s
phase accumulator is loaded with the phase of comb tone ``j``, the
subcarrier ``s = K*j + off(l)`` of the interface page. Each step then
advances every accumulator by ``LANES*K*alpha``, so lane ``j`` of step
``c`` always holds the phase of comb tone ``LANES*c + j``. The set-up for
the next symbol runs during the current one, so it costs no cycles for
symbols longer than about 16 steps.

The ingress of each partition stores the incoming beats in its FIFO, keeps
only the tones on the symbol's comb offset and packs them into groups of
``LANES``. It offers ``tone_ready`` only while a descriptor that it holds
covers the next beat, that is, while the final beat of some descriptor's
symbol is still to come. Below four lanes one beat's tones and the tones
held back can fill two groups, so the gearbox then holds a whole group and
a beat waits while its tones would not fit. It pulses ``st_credit`` for
every group it holds. The final group
of a symbol is closed at the end of the symbol and padded, and it earns a
credit too. The scheduler issues a step only when every enabled partition
holds a credit, and the broadcast reaches all partitions a fixed number of
cycles later. An ingress therefore never underflows, and a stall at one
antenna's input stalls all of them.

A lane descrambles its tone, multiplies it by the phasor, and shifts,
rounds and saturates the result as the interface page specifies. The lane
pipeline has five stages: descrambling, two multiplier stages, rounding and
saturation, and the output register. The step's lane-valid mask travels
with the tones and turns off the bank writes of unused lanes in the padded
final step.

The write crossbar delivers each tone to its bank. A bank reads the word in
cycle ``t``, registers the read data beside the SRAM in ``t+1`` and writes
the saturated sum with a 32-bit write mask in ``t+2``. No bank read data
crosses a crossbar in its access cycle, because the SRAM's 218 ps access
would otherwise leave too little of the 709 ps cycle.

Readout
-------

After the last step of a resource, the scheduler sends the readout command.
Each partition waits until its accumulation pipeline is empty and reads the
grid out in subcarrier order, eight tones a beat. The read crossbar takes
registered bank data. Every bank places its tone in the output slot
``s mod 8`` at the bank, so the bus along the bank row carries 256 wires and
not one 32-bit path per bank.

The egress FIFO holds four beats. A bank read is issued only when a FIFO
entry is free, counting the beats already in flight, so a stall of
``estN_ready`` loses no tone. The tones of beat ``n`` are cleared by masked
writes of zero in the cycle in which beat ``n+3`` is read, and the last
three beats are cleared after the final read. Because the clear is tied to
a later read and not to a fixed delay, a stall cannot move a clear onto the
cycle of a read of the same word.

The scheduler starts the next resource only after the readout has ended on
every enabled antenna and the record is written. Until then it reads neither
``run``, ``NUM_RES``, ``ant_en`` nor the next entry, so a change of these
during a readout acts on the next resource as the interface page states.

Zero sweep
----------

After every release of the core reset and at the end of memory BIST, all
128 words of the twelve banks are written to zero in parallel. The sweep
takes 128 cycles. Until it ends, ``st_ready`` is 0, and ``tone_ready`` and
``st_credit`` stay at 0.

Bank mapping
------------

Subcarrier ``s`` lies in PRB ``p = floor(s/12)`` at position
``t = s mod 12``. It is held in bank ``(t + p) mod 12``, in word
``floor(p/2)`` and half ``p mod 2``. Within one PRB the mapping is a
rotation of the twelve positions by ``p``, so every bank holds exactly one
tone of every PRB, which is 216 tones in 108 of its 128 words.

Two subcarriers ``d`` apart share a bank only when ``d`` plus the number of
PRB boundaries between them is a multiple of 12. This needs ``d`` of at
least 11, and the smallest such distances are 11, 22, 23, 33 and 34. The
mapping works for the following reasons:

* Eight consecutive subcarriers are at most 7 apart, so every readout beat
  hits eight distinct banks wherever it starts.
* The tones of one step are ``K`` apart and span ``K*(LANES-1)``
  subcarriers. For comb 2 the span is at most 10. For combs 4, 6 and 12
  every distance that occurs is a multiple of ``K`` that avoids the sharing
  distances, so the tones of one step always hit distinct banks.
* Two tones share a word of one bank only at distance 11 or 23, and only
  when they straddle the two PRBs of that word. Both distances are odd,
  while all tones of one symbol lie on one comb of even ``K``. Tones of one
  symbol therefore never share a bank word, and only tones of different
  symbols can.
* Readout beats ``n`` and ``n+3`` never share a bank word, while beats one
  or two apart can. This is why the clear of beat ``n`` waits for the read
  of beat ``n+3``.

The reference model enumerates these properties for every comb, offset,
PRB count and ``LANES`` from 3 to 6 (see the verification page).

Step spacing
~~~~~~~~~~~~

A bank writes a word two cycles after it reads it. Two steps that read one
word two cycles apart would read it in the cycle in which it is written,
and a step that reads a word one cycle after another would miss that
step's sum. Tones of one symbol never share a bank word, so neither can
happen within a symbol. Consecutive symbols can share words (with ``S`` of
1, every repetition hits the same subcarriers). Steps are therefore either
back to back or at least two idle cycles apart, with at least two idle
cycles between symbols, as the partition page requires. Within a symbol
this is stricter than the mapping needs, but it costs no throughput. When
a credit arrives after exactly one idle cycle, the scheduler waits one more
cycle and then issues the credits it has gathered back to back, so the
step rate still follows the input (at comb 2, four steps in every six
cycles).

Throughput
----------

At full load (comb 2, 216 PRBs) a symbol is limited by its input, which is
324 beats, while its 1,296 comb tones need only 216 steps. Eight symbols,
their gaps, the readout of 324 beats and the pipeline latency come to about
2,950 cycles a resource by this count, against the limit of the interface
page. The workload run measures the real figure.
