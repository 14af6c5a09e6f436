Interface
=========

This page gives everything that is seen at the ports of ``vaduz_prs`` and
its register map. It is the reference for integration and for the
testbench. All signals are active high unless the name ends in ``_n``.
``N`` is the antenna number, 0 to 3. ``LANES`` is 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 709 ps. Every port below except the register port is
       timed on its rising edge.
   * - ``clk_reg``
     - in
     - Register-port clock, 5 ns, asynchronous to ``clk_core``. It may
       stop while no transfer is in progress.
   * - ``rst_core_n``
     - in
     - Core reset. Asserted asynchronously, released through a
       synchronizer in ``clk_core``. Hold it low for at least 16
       ``clk_core`` cycles.
   * - ``rst_reg_n``
     - in
     - Register-port reset. Asserted asynchronously, released through a
       synchronizer in ``clk_reg``. Hold it low for at least 8 ``clk_reg``
       cycles, with ``clk_core`` running.
   * - ``test_mode``
     - in
     - 1 in scan test. Enables every clock gate.
   * - ``mbist_en``
     - in
     - 1 in memory BIST mode.
   * - ``scan_en``
     - in
     - Scan shift enable.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - Scan chains. Bits ``8N`` to ``8N+7`` run through a segment of the
       top's own registers and then a chain of ``u_antN``. ``scan_out`` is
       0 in functional use.

Both clocks must run during either reset. Change ``test_mode`` and
``mbist_en`` only while both resets are asserted. While ``test_mode`` is 1,
``scan_en`` may change at any time, so that a capture cycle can follow a
shift with both resets released.

A reset of one domain alone works as follows.

* ``rst_core_n`` alone stops the scheduler, clears every partition's
  FIFOs and pipelines, drops ``toneN_ready`` and ``estN_valid`` to 0 and
  abandons any resource in progress. Register-port transfers are not lost:
  a request that arrives during the core reset waits and is performed once
  after release, and an acknowledge already given stays with its read data
  until the request is removed. Registers in ``clk_core`` return to their
  reset values. ``cfg_ram`` and ``rec_ram`` keep their contents, and the
  record pointer returns to 0.
* ``rst_reg_n`` alone returns ``reg_ack`` to 0 and abandons the transfer in
  progress. A write whose request was seen by the core before the reset is
  performed at most once. The core keeps running.

After ``rst_core_n`` rises, the banks are written to zero (128 cycles).
``STATUS.ready`` rises no later than 160 ``clk_core`` cycles after the
release, and ``toneN_ready`` stays 0 until then. After a core reset each antenna
input discards beats until a beat with ``toneN_first`` set, and keeps that
beat. The symbol buffer must restart every antenna at an occasion's first
symbol.

Tone inputs (west edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``toneN_data[255:0]``
     - in
     - Eight tones. Tone ``i`` is in bits ``32i+31:32i``, 16-bit signed I in
       the low half and Q in the high half.
   * - ``toneN_valid``
     - in
     - A beat is offered. It may fall before the beat is taken.
   * - ``toneN_last``
     - in
     - Final beat of a symbol.
   * - ``toneN_first``
     - in
     - First beat of the first symbol of an occasion.
   * - ``toneN_ready``
     - out
     - The beat is taken on a rising edge with ``valid`` and ``ready`` both 1.

A symbol of a resource with ``nprb`` PRBs carries ``12*nprb`` subcarriers,
from the resource's first PRB upwards, eight a beat, in
``ceil(12*nprb/8)`` beats. Unused tones of the final beat are ignored.
Subcarrier ``s`` (0 to ``12*nprb-1``) is tone ``s mod 8`` of beat
``floor(s/8)``. The symbol buffer sends, for each occasion, the symbols of
every resource that the scheduler runs (enabled and not muted), in table
order: repetition 0 symbols 0 to S-1, repetition 1, and so on. Every
enabled antenna receives the same symbols at the same pace; ``ready`` can
drop on any antenna at any time, and a stall on one antenna stalls all of
them. A disabled antenna holds ``toneN_ready`` at 0.

Framing. A symbol ends at ``toneN_last``. A symbol that ends before
``ceil(12*nprb/8)`` beats is padded with zero tones and sets the short
flag. Beats past ``ceil(12*nprb/8)`` are discarded up to and including the
next ``toneN_last`` and set the long flag. The flags go to the resource's
record and to the ``ERR`` register, to ``ERR`` as soon as the symbol is
framed, before the record is written.

Estimate outputs (east edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``estN_data[255:0]``
     - out
     - Eight accumulated tones, packed as on the input.
   * - ``estN_valid``
     - out
     - A beat is offered. Once raised, it stays with stable data until taken.
   * - ``estN_last``
     - out
     - Final beat of the resource's grid.
   * - ``estN_ready``
     - in
     - The beat is taken on a rising edge with ``valid`` and ``ready`` both 1.
       It may drop for any number of cycles.

After the last symbol of a resource has been accumulated, the grid of its
``12*nprb`` subcarriers leaves in subcarrier order, eight a beat, in
``ceil(12*nprb/8)`` beats. The unused tones of the final beat are 0. The
value of subcarrier ``s`` is the saturating sum, over every symbol of every
repetition whose comb holds ``s``, of that symbol's processed tone (see
`Arithmetic`_). Subcarriers that no symbol holds are 0. Each antenna's
grid leaves independently.

Register port (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request, held until ``reg_ack`` is 1.
   * - ``reg_we``
     - in
     - 1 for a write. Stable while ``reg_req`` is 1.
   * - ``reg_addr[15:0]``
     - in
     - Byte address of a 32-bit register (bits 1:0 are ignored).
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge. Read data is valid with it.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, stable while ``reg_ack`` is 1.

The handshake has four phases on ``clk_reg``. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack`` once the access is done, and keeps it and ``reg_rdata`` until
``reg_req`` falls. It then drops ``reg_ack``, and the host may raise the
next request once ``reg_ack`` is 0. Each request is performed exactly once.
A transfer takes about 8 ``clk_reg`` cycles, and at most 9 from ``reg_req``
rising to ``reg_ack`` rising and from ``reg_req`` falling to ``reg_ack``
falling, outside resets. An access may be raised in the
first ``clk_reg`` cycle after ``rst_reg_n`` rises; it is held until the
logic behind the port has left reset.

Register map
------------

Unmapped addresses read 0 and ignore writes. Fields not listed read 0.
Every register returns to 0 on a core reset, except ``ID``. Entries marked
1.1 are new in release 1.1, and release 1.0 leaves ``0x001C`` unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50525302``. The low byte is the revision, 2 from release 1.1
       and 1 in release 1.0.
   * - ``0x0004``
     - ``CTRL``
     - RW
     - [0] ``run``, [7:4] ``ant_en`` (antenna enable, one bit each)
   * - ``0x0008``
     - ``NUM_RES``
     - RW
     - [7:0] number of table entries walked per occasion, 0 to 128
   * - ``0x000C``
     - ``STATUS``
     - RO
     - [0] ``busy`` (a resource in progress, from its start to its
       record, and 0 while the scheduler checks the next entry), [1]
       ``ready`` (bank sweep
       done), [2] ``bist_done``, [3] ``bist_fail``, [4] ``stop_hit``
       (1.1, the occasion stop has cleared ``run``)
   * - ``0x0010``
     - ``OCC_COUNT``
     - RO
     - [31:0] occasions completed since core reset
   * - ``0x0014``
     - ``REC_PTR``
     - RO
     - [7:0] index of the next record to be written
   * - ``0x0018``
     - ``ERR``
     - RW1C
     - [3:0] short symbol, [7:4] long symbol, one bit per antenna; sticky,
       a 1 written clears the bit unless the same bit is set in that
       cycle, which leaves it set
   * - ``0x001C``
     - ``OCC_STOP``
     - RW
     - 1.1. [15:0] ``count``, walk ends left before ``run`` is cleared,
       0 when disarmed
   * - ``0x0020``
     - ``BIST_CTRL``
     - WO
     - [0] ``start``: begins memory BIST when ``mbist_en`` is 1 and
       ``run`` is 0
   * - ``0x0024``
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] running, [5:2] partition fail (bit 2+N for
       ``u_antN``), [6] ``cfg_ram`` fail,
       [7] ``rec_ram`` fail
   * - ``0x0028`` + 4N
     - ``BIST_BANKN``
     - RO
     - [11:0] failing banks of ``u_antN``
   * - ``0x1000`` to ``0x1FFF``
     - ``CFG``
     - RW
     - resource ``i`` word ``w`` at ``0x1000 + 32*i + 4*w``
   * - ``0x2000`` to ``0x27FF``
     - ``REC``
     - RO
     - record ``j`` word ``w`` at ``0x2000 + 8*j + 4*w``

Resource table
~~~~~~~~~~~~~~

Each of the 128 resources holds eight words in two ``cfg_ram`` entries
(words 0 to 3 in entry ``2i``, words 4 to 7 in entry ``2i+1``). The table
is not cleared by reset. Every word is stored and read back whole, bits
outside the fields included.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - [0]
     - ``enable``
     - resource is run
   * - 0
     - [2:1]
     - ``comb``
     - comb size K: 0 is 2, 1 is 4, 2 is 6, 3 is 12
   * - 0
     - [6:3]
     - ``re_offset``
     - comb offset of symbol 0, below K
   * - 0
     - [15:8]
     - ``nprb``
     - PRBs, 1 to 216
   * - 0
     - [19:16]
     - ``nsym``
     - symbols S per repetition, 1 to 12
   * - 0
     - [25:20]
     - ``nrep``
     - repetitions R, 1 to 63
   * - 1
     - [30:0]
     - ``cinit``
     - scrambling initialization of the first symbol
   * - 2
     - [15:0]
     - ``mute``
     - muting pattern: muted in occasion ``o`` when bit ``o mod 16`` is 1
   * - 2
     - [26:16]
     - ``m0``
     - sequence index of the resource's first comb tone
   * - 3
     - [23:0]
     - ``theta0``
     - phase of subcarrier 0, repetition 0 (2^24 is one turn)
   * - 4
     - [23:0]
     - ``alpha``
     - phase step per subcarrier
   * - 5
     - [23:0]
     - ``beta``
     - phase step per repetition
   * - 6, 7
     - [31:0]
     - spare
     - stored and read back, unused

A field outside its range gives an undefined grid but never hangs the
block. The scheduler counts an ``nsym`` or ``nrep`` of 0 as 1, and the
symbol buffer sends the symbols that this gives. A write to a resource takes effect the next time the scheduler
starts that resource: the scheduler copies the entry when the resource
starts. Writes and scheduler reads of ``cfg_ram`` may meet in any order;
each word read by the scheduler is either wholly old or wholly new.

Records
~~~~~~~

One record is written to ``rec_ram`` at ``REC_PTR`` when a resource's
grid has left every enabled antenna, within 5 ``clk_core`` cycles of the
last estimate beat, and ``REC_PTR`` then advances, modulo 256. A register read of a record that is being written returns either the
old or the new record.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [7:0]
     - resource index
   * - 0
     - [23:8]
     - occasion count when the resource started, low 16 bits
   * - 0
     - [27:24]
     - short-symbol flags, one per antenna
   * - 0
     - [31:28]
     - long-symbol flags, one per antenna
   * - 1
     - [19:4]
     - cycles from the resource's first step to its record, saturating at
       65535

Scheduling
----------

While ``run`` is 1, the scheduler walks resources 0 to ``NUM_RES-1`` once
per occasion, and then starts the next occasion. A resource is run when
``enable`` is 1 and its ``mute`` bit for the occasion is 0; others are
skipped and give no record. ``OCC_COUNT`` advances when a walk ends. A
walk ends once its last record has been written and its last entry
checked. A
walk over no runnable resource still counts as an occasion. Clearing
``run`` stops the scheduler after the resource in progress. Changes to
``ant_en`` and ``NUM_RES`` take effect at the next resource. Setting
``run`` with ``ant_en`` at 0 runs the walk with no antenna, so no beats
are taken and no estimates leave.

Occasion stop
~~~~~~~~~~~~~

From release 1.1, ``OCC_STOP`` stops the scheduler after a given number of
walks. While ``count`` is not 0, every walk end decrements it. The walk end
that takes it from 1 to 0 also clears ``run`` in the same ``clk_core``
cycle and sets ``stop_hit``, so the scheduler starts no further walk. A
later write of ``CTRL`` with ``run`` at 1 starts the scheduler again.

A read of ``OCC_STOP`` returns the walk ends left. The count changes only
at walk ends and by writes, and a write of 0 disarms it. A walk that is
stopped by clearing ``run`` has no walk end, so it leaves both ``count``
and ``OCC_COUNT`` unchanged, and the next walk starts the same occasion
again. ``stop_hit`` stays set until a write to ``OCC_STOP`` of any value or
a core reset. A core reset sets ``count`` to 0, and a register-port reset
alone leaves ``count`` and ``stop_hit`` as they are.

An access is performed in one ``clk_core`` cycle, which can be the cycle of
a walk end. The outcome of each such meeting is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - In the cycle of a walk end
     - Outcome
   * - Write to ``OCC_STOP``
     - The written count is taken. That walk end neither decrements nor
       expires it, and ``stop_hit`` is cleared. ``OCC_COUNT`` advances.
   * - Write to ``CTRL`` when the walk end takes ``count`` from 1 to 0
     - ``ant_en`` takes the written value. ``run`` is cleared whatever
       was written, and ``stop_hit`` is set.
   * - Read of ``OCC_STOP``, ``CTRL``, ``STATUS`` or ``OCC_COUNT``
     - The values from before the walk end are returned. When the count
       expires in that cycle, ``OCC_STOP`` reads 1, ``CTRL.run`` reads 1
       and ``STATUS.stop_hit`` reads 0.

A write to ``CTRL`` in the cycle after the expiry sets ``run`` again and
restarts the scheduler, with ``stop_hit`` still set.

Arithmetic
----------

The processing of one antenna's symbol is exactly as follows. All values
are two's complement; ``sat16`` clamps to -32768 to 32767.

Comb tones. Symbol ``l`` (0 to S-1) of repetition ``r`` uses comb offset
``off(l) = (re_offset + kp(K, l mod K)) mod K`` with

.. list-table::
   :header-rows: 1

   * - K
     - kp for l mod K = 0, 1, 2, ...
   * - 2
     - 0, 1
   * - 4
     - 0, 2, 1, 3
   * - 6
     - 0, 3, 1, 4, 2, 5
   * - 12
     - 0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11

Comb tone ``m`` (0 to ``12*nprb/K - 1``) is subcarrier
``s = K*m + off(l)``.

Scrambling. The Gold sequence is ``c(n) = x1(n+1600) xor x2(n+1600)``,
with ``x1(n+31) = x1(n+3) xor x1(n)``, ``x2(n+31) = x2(n+3) xor x2(n+2)
xor x2(n+1) xor x2(n)``, ``x1(0) = 1``, ``x1(1..30) = 0`` and ``x2(i)`` bit
``i`` of ``cinit(r, l) = (cinit + S*r + l) mod 2^31``. Comb tone ``m`` uses
``c0 = c(2*(m0+m))`` and ``c1 = c(2*(m0+m)+1)``.

Descrambling. With the input tone ``(I, Q)``, and ``neg(x) = sat16(-x)``:

.. list-table::
   :header-rows: 1

   * - c0, c1
     - result ``(dI, dQ)``
   * - 0, 0
     - ``(I, Q)``
   * - 1, 0
     - ``(Q, neg(I))``
   * - 1, 1
     - ``(neg(I), neg(Q))``
   * - 0, 1
     - ``(neg(Q), I)``

This removes the QPSK symbol up to a common factor of ``exp(j*pi/4)``,
which you fold into ``theta0``.

Phasor. The phase of subcarrier ``s`` in repetition ``r`` is
``ph = (theta0 + s*alpha + r*beta) mod 2^24``. Take ``q = ph[23:22]`` and
``i = ph[21:14]``, and the table ``T(i) = round(32767*sin(pi/2*(i+0.5)/256))``
for ``i`` from 0 to 255. Then ``(C, S)`` is ``(T(255-i), T(i))`` for
``q = 0``, ``(-T(i), T(255-i))`` for 1, ``(-T(255-i), -T(i))`` for 2 and
``(T(i), -T(255-i))`` for 3.

Rotation and scaling. ``xI = dI*C - dQ*S`` and ``xQ = dI*S + dQ*C``
exactly. The result is ``y = sat16((x + 2^(14+sh)) >> (15+sh))`` for each
component, with an arithmetic shift. A subcarrier is hit at most
``H = R*ceil(S/K)`` times in a resource, and the scale shift ``sh`` is the
smallest ``n`` from 1 to 15 with ``H <= 2^(n-1)``, that is
``ceil(log2(H)) + 1``. The extra bit covers the gain of up to the square
root of two that a rotation gives one component.

Accumulation. Each subcarrier's sum starts at 0 for every resource and
adds ``y`` with ``sat16`` after every addition, in symbol order. With the
scale shift above, neither the rotation nor the sums can reach the clamp
for fields in range, so no saturation flag is kept.

Throughput
----------

With ``estN_ready`` held at 1 and input offered on every cycle, a symbol
takes at most ``max(ceil(12*nprb/8), ceil(12*nprb/(K*LANES)))`` cycles plus
at most 11 cycles between symbols, and a resource of S symbols and R
repetitions takes at most ``(S*R + 1)*2592/LANES`` cycles from its first
input beat to its last output beat. The full-load workload (comb 2, 216
PRBs, S = 2, R = 4) therefore takes at most 3,888 cycles a resource.

Memory BIST
-----------

With ``mbist_en`` at 1 and ``run`` at 0, a write of 1 to ``BIST_CTRL``
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
on every bank of every partition and on ``cfg_ram`` and ``rec_ram``,
with all-zero and all-one words. ``BIST_STATUS.done`` rises when it ends,
after the banks have been swept to zero. BIST overwrites the resource
table and the records; reload the table before ``run``. Register accesses
to ``CFG`` and ``REC`` during BIST read 0 and ignore writes.
