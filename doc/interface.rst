Interface
=========

The ``pue`` block removes idle lines from the stored precoders of a 16-line group, with one rank-1
downdate for each idle line, four tones at a time. Precoders come in on a 128-bit input stream and
leave on a 128-bit output stream. Requests arrive through a register port on its own clock. A
528-bit coefficient bus crosses the block in two register stages and is otherwise independent of it.

The parameter ``LANES`` (2 or 4) sets the number of update lanes. We build the block with
``LANES = 4``. Every figure below that depends on it is given for both values.

The reference model (``model/pue_model.py``) implements the arithmetic and the storage order of this
document. Results are checked bit for bit against it.


Ports
-----

Every input goes into a flop before any logic, except ``cfg_req``, ``m_axis_tready`` and
``s_axis_tvalid``. The register port's capture and retire logic reads ``cfg_req`` directly, so a change
of ``cfg_req`` acts at the next edge of ``cfg_clk``, the edge that also captures the fields.
``m_axis_tready`` selects the next state of the output slots (in release 1.3, slot 0's load, the ring
pointers, the slot flags and the read credit), and ``s_axis_tvalid`` is ANDed with ``s_axis_tready``
before its flop. Every output comes from a flop, except that
``s_axis_tready``, ``m_axis_tvalid`` and ``cfg_ack`` are each a flop ANDed with the registered reset
of their clock, so that they fall from the edge that samples the reset. ``scan_out`` is driven by the
chains after stitching.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz, or 1.2 GHz in release 1.3.
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, synchronous, active low.
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Input stream data, one word a beat.
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input stream valid.
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Marks beat 255 of each batch.
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - High only while a batch of a running request is being loaded. Low during a core reset.
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - Output stream data.
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output stream valid. Low during a core reset.
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Marks beat 255 of each batch.
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output stream ready.
   * - ``pt_in_data``
     - in
     - 512
     - clk
     - Coefficient bus from the coefficient memory.
   * - ``pt_in_side``
     - in
     - 16
     - clk
     - Sideband bits of the coefficient bus.
   * - ``pt_out_data``
     - out
     - 512
     - clk
     - ``pt_in_data`` delayed by exactly two cycles.
   * - ``pt_out_side``
     - out
     - 16
     - clk
     - ``pt_in_side`` delayed by exactly two cycles.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Register port reset, synchronous, active low.
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Access request, four-phase handshake.
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 6
     - cfg_clk
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - Access acknowledge.
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``cfg_ack`` is high.
   * - ``status_busy``
     - out
     - 1
     - cfg_clk
     - Copy of STATUS bit 0 (busy).
   * - ``status_done``
     - out
     - 1
     - cfg_clk
     - Copy of STATUS bit 1 (done).
   * - ``status_small_pivot``
     - out
     - 1
     - cfg_clk
     - Copy of STATUS bit 3 (small pivot seen).
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable and test enable of every clock gate. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Not connected in the RTL, because the chains are stitched in the layout flow.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs. Tied to 0 in the RTL and driven by the chains after stitching.

The three status outputs are core flags, each brought into the ``cfg_clk`` domain by its own
two-flop synchronizer. Busy and done change at the same core edge, but their outputs can differ by one
``cfg_clk`` cycle, so for one cycle both may read 1 or both 0. The STATUS register, read through the
port, is always consistent.


Number formats
--------------

A coefficient is a complex value in 32 bits, with the real part in bits [15:0] and the imaginary part
in [31:16]. Each part is a 16-bit two's complement Q2.13 number (value = integer / 2^13), which covers
-4 up to 4 - 2^-13.

A word is 128 bits and holds four coefficients, coefficient ``q`` in bits ``[32q+31:32q]``.

The reciprocal of a pivot has 18-bit two's complement Q2.15 parts (value = integer / 2^15).


Arithmetic
----------

For idle line ``k`` the new precoder of a tone is ``P'[i][j] = P[i][j] - c[i] * p[j]``, with
``c[i] = P[i][k] * r``, ``p[j] = P[k][j]`` and ``r = 1 / P[k][k]``. Row ``k`` and column ``k`` of
``P'`` are zero. The integer rules below fix every bit of the result. Products are always formed
exactly, and each real or imaginary part is rounded once.

We use two functions:

- ``RHE(v, n)`` shifts ``v`` right by ``n`` bits and rounds half to even. With
  ``q = floor(v / 2^n)``, ``rem = v - q * 2^n`` and ``half = 2^(n-1)``, the result is ``q + 1`` when
  ``rem > half``, or when ``rem == half`` and ``q`` is odd. Otherwise it is ``q``.
- ``SAT(v, bits)`` clamps ``v`` to the range ``-2^(bits-1)`` to ``2^(bits-1) - 1``.

Pivot unit
~~~~~~~~~~

The diagonal ``d = a + jb`` has signed 16-bit parts ``a`` and ``b``.

1. ``m = a*a + b*b``, an unsigned 32-bit value (``|d|^2 = m / 2^26``).
2. The pivot is small when ``m < 2^24``, which is ``|d|^2 < 1/4``.
3. Normalization. When the pivot is not small, ``e`` is the position of the leading one of ``m``
   (24 to 31), ``s = 31 - e`` and ``mn = m << s``, so bit 31 of ``mn`` is set. When it is small,
   ``s = 0`` and ``mn = 2^31``.
4. Seed. ``idx = mn[30:23]`` and ``y0 = SEED[idx]``, a 12-bit unsigned value. ``SEED[i]`` is
   ``2^20 / (256 + i + 0.5)`` rounded half up, which in integers is ``floor((2^22 + D) / (2 * D))``
   with ``D = 513 + 2*i``. The table runs from 4088 (``i = 0``) down to 2050 (``i = 255``).
5. Newton-Raphson step. ``x = mn[31:14]`` (18 bits, value ``x / 2^17`` in [1, 2)),
   ``t = x * y0``, ``e2 = 2^30 - t`` (positive for every ``idx``), ``ef = e2 >> 11`` and
   ``y1 = (y0 * ef) >> 10``. Both shifts round down. ``y1`` has the value ``y1 / 2^20`` and never
   exceeds ``2^20``.
6. Reciprocal ``r = conj(d) / |d|^2`` in Q2.15, with ``sh = 23 - s``:
   ``r_re = SAT(RHE(a * y1, sh), 18)`` and ``r_im = SAT(RHE(-(b * y1), sh), 18)``.
7. When the pivot is small, ``r_re = r_im = 0``.

Column scaling
~~~~~~~~~~~~~~

For every row ``i`` of column ``k``, with ``P[i][k] = pr + j*pi`` and ``r = rr + j*ri``:

- ``c_re = SAT(RHE(pr*rr - pi*ri, 15), 16)``
- ``c_im = SAT(RHE(pr*ri + pi*rr, 15), 16)``

Element update
~~~~~~~~~~~~~~

For ``x = P[i][j]``, ``c = c[i]`` and ``p = P[k][j]``:

- ``m_re = SAT(RHE(c_re*p_re - c_im*p_im, 13), 16)``
- ``m_im = SAT(RHE(c_re*p_im + c_im*p_re, 13), 16)``
- ``y_re = SAT(x_re - m_re, 16)`` and ``y_im = SAT(x_im - m_im, 16)``

When the pivot is not small, every element of row ``k`` and of column ``k`` is written as zero and
every other element as ``y``. When the pivot is small, the tone is left unchanged by that downdate,
and the case is counted in the status.

The downdates of a request run in the order of its line list, each over all four tones of a batch.
Each downdate starts from the result of the one before. A line that is already idle has a zero
diagonal, so naming it again is a small pivot, which leaves the tone unchanged and is counted.


Streams
-------

A batch is four tones of the 2,048, numbered 0 to 3 within the batch. Each tone holds a 16 x 16
precoder in 64 words, column by column, so one batch is 256 words. Both streams carry a batch as 256
beats in this order, with ``tlast`` on beat 255:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat ``b`` (0 to 255)
     - Contents
   * - ``b[7:6]``
     - tone ``t`` within the batch
   * - ``b[5:2]``
     - column ``j``
   * - ``b[1:0]``
     - word ``w``, holding rows ``4w`` to ``4w+3`` of column ``j``, row ``4w+q`` in coefficient ``q``

The beat index is also the word address in the bank that holds the batch.

Input stream
~~~~~~~~~~~~

The block takes beats only for the batches of a running request with SOURCE = stream, in batch
order from FIRST_BATCH. It loads up to two batches ahead of the one being processed, so
``s_axis_tready`` can be high while the engine works. It is low while two batches are already
waiting, while no bank is free to load, and outside a request.

Every batch is exactly 256 beats. ``tlast`` is checked but does not end a batch. ``tlast`` high on
any beat other than 255, or low on beat 255, sets error code 4 (FRAMING), and the batch goes on to
256 beats. Error and code 4 are set at the edge after the one that takes the beat.

Output stream
~~~~~~~~~~~~~

Results leave in batch order, each batch as 256 beats in the order above and none interleaved with
another. ``m_axis_tvalid`` can drop between beats of a batch. A request with SOURCE = finished also
writes its results on this stream.


Registers
---------

The register file lives in the core domain. ``cfg_addr`` is a word address and every register is 32
bits. Unused field bits read 0. Addresses not listed read 0 and ignore writes, and writes to
read-only registers are ignored. Every register resets to 0 on a core reset, except IDENT, which is
constant.

.. list-table::
   :header-rows: 1
   :widths: 8 16 9 67

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - W
     - [0] START submits the request held in 0x01 to 0x06. [1] CLEAR clears done, error, the error
       code, small pivot seen, SMALL_COUNT and SMALL_FIRST. When both are written together, CLEAR
       acts first. Reads 0.
   * - 0x01
     - FIRST_BATCH
     - RW
     - [8:0] first batch, 0 to 511.
   * - 0x02
     - BATCH_COUNT
     - RW
     - [9:0] number of batches, 1 to 512.
   * - 0x03
     - LINE_COUNT
     - RW
     - [3:0] number of idle lines, which is the number of downdates of each batch, 1 to 15.
   * - 0x04
     - SOURCE
     - RW
     - [0] 0 = stream (batches are loaded from the input stream), 1 = finished (the request starts
       from held results).
   * - 0x05
     - LINES_0
     - RW
     - Line list entries 0 to 7, entry ``n`` in ``[4n+3:4n]``.
   * - 0x06
     - LINES_1
     - RW
     - Line list entries 8 to 14, entry ``n`` in ``[4(n-8)+3:4(n-8)]``. Bits [31:28] read 0.
   * - 0x08
     - STATUS
     - R
     - [0] busy, [1] done, [2] error, [3] small pivot seen, [6:4] error code.
   * - 0x09
     - PROGRESS
     - R
     - [9:0] batches of the current or last request whose last beat has been taken on the output
       stream.
   * - 0x0A
     - SMALL_COUNT
     - R
     - [15:0] number of tone downdates with a small pivot, saturating at 65535.
   * - 0x0B
     - SMALL_FIRST
     - R
     - The first small pivot: [31] valid, [8:0] batch number, [11:10] tone within the batch, [15:12]
       downdate index (position in the line list), [19:16] line.
   * - 0x0F
     - IDENT
     - R
     - [7:0] ``LANES``, [31:8] 0x505545. Reads 0x50554502 at two lanes.

Line list entries from LINE_COUNT onward are ignored. The request registers can be written at any
time, and the engine copies them when it accepts a START.

"First" in SMALL_FIRST is in processing order, which is batch, then downdate, then tone.


Requests
--------

A write of START is checked in this order, and the first check that fails refuses the request with
its code. A refused START does not touch the running request, if any, and changes nothing but error
and the error code.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - Name
     - Cause
   * - 1
     - BUSY
     - START while busy.
   * - 2
     - FIELD
     - BATCH_COUNT = 0, LINE_COUNT = 0, or FIRST_BATCH + BATCH_COUNT > 512.
   * - 3
     - NOT_HELD
     - SOURCE = finished with BATCH_COUNT > 2, or a named batch that is not held (see Held results).
   * - 4
     - FRAMING
     - Wrong ``tlast`` on the input stream (see Input stream). Not a refusal, since the request goes on.

Error stays 1 until a CLEAR or a core reset. Each new error overwrites the code, so the code is that
of the latest error. When a refused START and a framing error fall in the same core cycle, the code
is 4.

An accepted START sets busy and clears done, PROGRESS, SMALL_COUNT, SMALL_FIRST and small pivot seen.
It does not clear error or the error code.

Busy stays 1 until the last beat of the request's last batch has been taken on the output stream. At
the edge after the one that takes that beat, busy falls, done rises and PROGRESS reaches BATCH_COUNT,
all together. PROGRESS likewise counts each batch at the edge after the one that takes its last beat.
Done stays 1 until the next accepted START or a CLEAR.

A request with SOURCE = stream takes its batches from the input stream and writes its results to the
output stream. A request with SOURCE = finished takes no beats. It names the batches FIRST_BATCH and,
when BATCH_COUNT = 2, FIRST_BATCH + 1, runs its downdates on the held results of those batches, and
writes the new results to the output stream.


Held results
------------

When the last downdate of a batch completes, its result is finished and held in its bank with the
batch number as its tag. A result is written back once its last word has been read from its bank. Up
to four of its beats can then still wait on the output stream. After the result has been written back
it stays in the bank, so a later request with SOURCE = finished can idle further lines of that batch
without loading it again. The rules are:

- The results of the two most recently finished batches are always held.
- Older results are given up oldest first, when later batches need their banks (see below). While
  only requests with SOURCE = stream run, a result is no longer held once five later batches have
  finished.
- Only the latest result of a batch number is held. When a result is finished, any older result with
  the same batch number stops being held.
- A request with SOURCE = finished takes the held results it names as its input, so these are no
  longer held. Its own results are held in their place when they finish.
- After a core reset no result is held.

The block has six banks, and after a core reset all of them are free. A batch from the input stream
needs two banks, one to load into and one for its result. A batch of a request with SOURCE = finished
starts in the bank of the result it names and needs one more. When the last downdate of a batch
completes, one of its banks holds the result and the other becomes free. A batch takes a free bank
when there is one. Otherwise it takes the bank of the oldest finished result, once that result has
been written back, and the result is no longer held. A result that has already stopped being held,
because a newer result of its batch number has finished, still keeps its bank until its turn comes.

Age is counted in batches finished since, up to seven. Results that are seven or more batches old
count as equally old, so it depends on timing which of them is given up first, and a request that
names one of them is either accepted or refused with code 3.


Register port
-------------

An access follows a four-phase handshake on ``cfg_clk``:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It keeps all
   four steady until ``cfg_ack`` rises.
2. The port captures the fields in the first cycle in which ``cfg_req`` is high and the port is idle.
3. The core performs the access. For a read, it holds the read data until the access ends.
4. ``cfg_ack`` rises, with ``cfg_rdata`` carrying the read data. For a write, ``cfg_rdata`` has no
   meaning.
5. The host lowers ``cfg_req``. ``cfg_ack`` falls at the first edge that samples ``cfg_req`` low.
6. The port is idle again once the core has seen the request fall and the fall of its acknowledge
   has crossed back, two crossings after the edge that samples ``cfg_req`` low. The host may raise
   ``cfg_req`` for the next access at any time after ``cfg_ack`` has fallen, and the port captures it
   when idle.

The port is idle when its request flop is low, the core acknowledge it sees through its synchronizer is
low, and no flush or drain is under way (Resets).

The time from ``cfg_req`` to ``cfg_ack`` depends on the crossing and is not fixed, so the host waits
for ``cfg_ack``. A read returns the value of the register at the core cycle in which the access is
performed. Every ``cfg_ack`` belongs to the access that the host is holding: it rises only after the
core has performed the access whose fields the port captured from the host's current ``cfg_req``.

The handshake makes no assumption on the ratio or phase of ``clk`` and ``cfg_clk``. Each direction
crosses through a two-flop synchronizer, and no level that has crossed is taken back before the other
side has answered it, except by a register port reset, after which the port waits for the core's
answer described in Resets. The testbenches run the handshake at ``clk`` to ``cfg_clk`` frequency
ratios of 5:1 (the specified 1.0 GHz and 200 MHz), 1:1 and 1:4, each with the phase of ``clk``
moved across a whole cycle.


Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - Tone slot (one downdate of one tone)
     - 272 / ``LANES`` cycles, 136 at two lanes and 68 at four
   * - One batch with ``N`` lines
     - ``4 * N`` tone slots, plus one slot when the batch starts with no batch before it
   * - Streams
     - One beat a cycle each way
   * - Element update, SRAM read to SRAM write
     - 8 cycles
   * - Pivot chain, SRAM read of the diagonal to the scaled column in registers
     - 20 cycles in releases 1.0 to 1.2, 25 cycles in release 1.3 (the specification's limit is 34)
   * - Pass-through, ``pt_in`` to ``pt_out``
     - Exactly 2 cycles, in every state of both resets

The slot never stretches. Idle cycles can fall between slots while the engine waits for a staged
batch or a free bank, for instance when the output stream is held off. With one line and four lanes a
batch takes 272 cycles, longer than the 256 beats of its load and write-back, so streams that move
one beat a cycle keep the engine busy. At two lanes, two idle lines across the 2,048 tones take
``2,048 * 2 * 136`` cycles, 0.56 ms.

Release 1.3 runs at 1.2 GHz with the same figures in cycles. Only its pivot chain is longer, and the chain is
not seen at the ports: the set of a tone is complete before that tone's first update word uses it, at both
lane counts, so the results and the beats of both streams, with their cycles, are those of release 1.2. A
tone's small pivot is counted 5 cycles later than in release 1.2, which the register port, crossing between
the clocks at no fixed time, does not fix.

The sustained workload measures the tone slot as the cycles per tone and downdate over a long
request. That figure times ``LANES`` must not exceed 272.


Resets
------

Both resets are synchronous and active low, and each acts on its own clock domain only. Each pin is
registered once before it is used, so the control flops of the domain are reset at every edge from
the one after the first edge that samples the pin low, up to and including the first edge that
samples it high. The first cycle after the reset is the cycle that follows that edge. In it every
control flop holds its reset value and the domain works normally. The register port's handshake is the
exception. Its synchronizers, the core acknowledge and the flush loop take no reset, so that a reset of
one domain never hides a level of the other, and the port is idle after its reset only once the flush
below has ended.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Effect
     - Core reset (``rst_n``)
     - Register port reset (``cfg_rst_n``)
   * - What is reset
     - Register file, engine, bank roles, loader and write-back counters. Every bank becomes free and
       no result is held.
     - Port handshake state, ``cfg_ack`` and the status outputs.
   * - What goes on
     - Pass-through, and the core half of the register port handshake. Register port accesses wait.
     - Everything in the core, including a running request and both streams. The register file
       keeps its contents.
   * - Streams
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the cycle after the first edge that samples
       ``rst_n`` low, so no beat is taken or offered during the reset.
     - Not affected.
   * - Mid-traffic
     - Every batch being loaded, processed, waiting for write-back or being written back is lost. A
       batch partly sent on the output stream is cut off without ``tlast``.
     - An access under way is given up. It is performed at most once, and the host gets no
       ``cfg_ack`` for it. The status outputs are 0 while the port is reset.
   * - First cycle after
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 and stay 0 until a new request loads or writes
       back a batch. A register access is performed and sees the reset values, so a START is refused
       with code 2 until the request registers have been written again.
     - ``cfg_ack`` is 0. An access is captured once the port has flushed the handshake (below), and
       then runs normally. The status outputs are 0 in this cycle and the next, and show the core
       flags again from the second edge after the reset.

Core reset and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core half of the handshake is not reset. The core performs no access while it is in reset, so an
access under way when the core reset starts completes exactly once:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Phase of the access at the core reset
     - Outcome
   * - Captured, not yet performed by the core
     - Waits, and is performed once the core is out of reset and its synchronizer passes the request,
       in the first to third core cycle after the reset, on the reset register file. A
       write that waits this way takes effect after the reset.
   * - Performed, ``cfg_ack`` not yet high
     - ``cfg_ack`` rises as usual, and a read returns the value read before the reset. The core does
       not perform the access again.
   * - ``cfg_ack`` high, or ``cfg_req`` already lowered
     - The handshake ends as usual.
   * - Captured during the reset
     - Waits, and is performed in the first to third core cycle after the reset.

A core reset does not reach the coefficient memory by itself. The chip must reset the coefficient
memory's two stream ends with ``rst_n`` as well, so that they drop interrupted and queued transfers and
restart at beat 0 of the next request. Otherwise the streams resume out of step with the block.

Register port reset and the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port reset takes back the request level at once, so the core may or may not have taken
the access before it sees the request fall. The port therefore captures nothing until it has flushed
the handshake. The reset raises a flush level, which crosses into the core through its own
synchronizer. The core performs no access while it sees the flush, and answers with a flush
acknowledge once it sees the request low and its own acknowledge is low. The port lowers the flush
when that answer has crossed back, and is idle when the answer has fallen again. The core's answer
follows its acknowledge of the given-up access, so that acknowledge cannot complete a later access.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Phase of the access at the register port reset
     - Outcome
   * - Captured, not yet performed by the core
     - Performed at most once: either the core had already taken the request through its
       synchronizer, or the access is dropped. No ``cfg_ack``.
   * - Performed, ``cfg_ack`` not yet high
     - Performed once. No ``cfg_ack``, and a read's data is dropped.
   * - ``cfg_ack`` high
     - ``cfg_ack`` falls in the cycle after the first edge that samples ``cfg_rst_n`` low.
   * - ``cfg_req`` already lowered
     - Nothing is left of the access.
   * - ``cfg_req`` raised during the reset
     - Not captured while the port is reset.

Reads have no side effects, so a read that is given up changes nothing. A write that is given up may
or may not have taken effect, and the host must write it again. A host that still holds ``cfg_req``
high when the reset ends has its access captured after the flush and performed, so a write given up
this way can take effect twice.

The flush is under way from the reset on and ends after two crossings in each direction. A register
port reset that lands while a flush is draining lets the drain finish first and then raises the flush
again, so the flush level never changes before the core has answered its last change. The one exception
is a port that sees the core reset as well (below). When the reset
lasts long enough for the flush acknowledge to cross back during it, the port lowers the flush in the
first cycle after the reset and is idle once the core has seen it fall and its answer has crossed back,
a few cycles of each clock later. The port is idle at most 10 ``cfg_clk`` and 6 ``clk`` cycles after the
reset ends. A host request raised earlier waits, with ``cfg_ack`` low. A core reset does not stop the
flush, because the core's half of the handshake is not reset.

At power-up the handshake flops of both domains start in any state, and the core half has no reset of
its own. The port sees the core reset through a synchronizer, from one to three ``cfg_clk`` cycles after
the first ``clk`` edge that samples ``rst_n`` low until up to one ``clk`` and three ``cfg_clk`` cycles
after ``rst_n`` rises. While it sees the core reset as well as its own, it raises the flush and drops any
drain whatever their state, which gives the handshake a defined value. That breaks the drain rule above
unless the register port reset lasts long enough for the core's answer to settle on the raised flush,
so the two resets must meet two rules, with both clocks running:

- At power-up, and whenever ``rst_n`` and ``cfg_rst_n`` are low together, they stay low together for at
  least sixteen cycles of the slower clock.
- A register port reset that begins less than two ``clk`` cycles plus four ``cfg_clk`` cycles after
  ``rst_n`` rises lasts at least sixteen cycles of the slower clock.

Outside these cases either reset alone may be of any length. The flush loop settles within five ``clk``
and eight ``cfg_clk`` cycles of the first edge at which the port sees both resets, thirteen cycles of the
slower clock at most. At power-up the register port reset also clears the request before the core reset
ends, so the core half settles to idle and performs nothing. A shorter power-up reset can let the core
perform an access that nobody requested, or complete an access with a power-up value. A short register
port reset just after a core reset can raise the flush in a drain, and the stale answer of that drain
can then end a later flush early, so that an access is acknowledged with the acknowledge of an earlier
one or performed twice (at 1:1 and 1:4 in the review's simulations and the unit bench).


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while busy
     - Refused with code 1. The running request goes on unchanged.
   * - START and CLEAR in one write
     - CLEAR acts first, then START is checked. A refused START leaves error set with its code.
   * - CLEAR while busy
     - Clears done, error, the error code, small pivot seen, SMALL_COUNT and SMALL_FIRST. The request
       goes on, and later small pivots are counted from zero. PROGRESS is not cleared. A framing error,
       the request's last beat or a small-pivot count in the CLEAR's own core cycle acts after the
       CLEAR, so error stays 1 with code 4, done rises, or the small pivot is the first case counted
       since the CLEAR (SMALL_COUNT 1, SMALL_FIRST that case).
   * - Write to a request register while busy
     - Stored and read back at once. The running request keeps the copy taken at its START.
   * - Read of STATUS, PROGRESS, SMALL_COUNT or SMALL_FIRST while busy
     - Returns the live value.
   * - SOURCE = finished naming a batch still being written back
     - Cannot happen. Busy lasts until the last beat is taken, so the START is refused with code 1.
   * - SOURCE = finished naming a batch whose bank was reused
     - Refused with code 3.
   * - Two held results with the same batch number
     - Cannot happen. Only the latest result of a batch number is held.
   * - SOURCE = stream naming a batch that is held
     - Accepted. The old result stays held until the new one finishes, then stops being held.
   * - Input stream beats with no request running, or beyond the request's last batch
     - Not taken. ``s_axis_tready`` stays low until a request loads a batch.
   * - Output stream held off by ``m_axis_tready``
     - The engine waits between slots once no bank is free. No data is lost.
   * - Register access during a core reset
     - Waits and is performed after the reset (see Resets).
   * - Register access during a register port reset
     - Given up, and performed at most once (see Resets). The next access is captured after the
       port's flush.
   * - Core reset during a request
     - The request ends without done. Busy, error and every count read 0 afterwards.
