Plan
====

The precoder update engine ``pue`` serves one 16-line group of a G.fast vectoring processor across
2,048 tones. When lines go idle, the precoder for the active lines is the Schur complement of the
stored full inverse, and we build it with one rank-1 downdate per idle line. For idle line ``k`` the
16 x 16 precoder ``P`` of a tone becomes

``P'[i][j] = P[i][j] - c[i] * p[j]``, with ``c[i] = P[i][k] * r``, ``p[j] = P[k][j]`` and
``r = 1 / P[k][k]``,

and row ``k`` and column ``k`` of ``P'`` are zero. The matrix stays 16 x 16, so a line that is
already idle has a zero pivot and is passed over by the small-pivot rule. The exact arithmetic, the
stream format and the register map are in the Interface document, sections Arithmetic, Streams and
Registers.

The block is flat, in ASAP7, with one instance on the chip. It runs at 1.0 GHz and holds its data in
six 256 x 128 single-port SRAMs. The lane count ``LANES`` is a parameter, 2 or 4. We build with four,
chosen on the placed cell counts of the trial runs (see Lane count below).


Targets
-------

These are the specification's targets. Figures that a run must measure are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - Core clock
     - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 30 ps, hold uncertainty 8 ps, hold
       also met at FF
   * - Register port clock
     - 200 MHz, asynchronous to the core, 2.0 ns input and output delay
   * - Stream ports
     - 400 ps input and output delay
   * - Pass-through ports
     - 450 ps input delay, 500 ps output delay
   * - Element update, SRAM read to SRAM write
     - At most 8 cycles
   * - Pivot chain, diagonal read to scaled column in registers
     - At most 34 cycles
   * - Pass-through
     - Exactly 2 cycles
   * - Tone slot
     - 272 / ``LANES`` cycles for one downdate of one tone
   * - Modes
     - Functional, and scan shift at 100 MHz
   * - Test
     - Full scan, synchronous reset, clock gating on the lanes and staging banks
   * - Threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - Fanout after cloning
     - No pivot-row, scaled-column or lane-enable register drives more than 24 loads
   * - Static IR drop
     - At most 3% per rail, with 5 mW per SRAM
   * - Size
     - About 50,000 placed standard cells plus six SRAMs
   * - Outline
     - About 1.6:1, wide east to west, 53% starting utilization, fixed at RTL freeze


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - Batch loader
     - ``pue_stream_in``
     - Input register slice and skid buffer, writes beat ``b`` of a batch to address ``b`` of its
       loading bank, checks ``tlast``
   * - Write-back
     - ``pue_stream_out``
     - Reads a finished bank in address order through its own six-way mux and register, small FIFO
       with read credits in front of the output stream
   * - Pivot unit
     - ``pue_pivot``
     - Magnitude squared, small-pivot flag, normalization, 256-entry seed table, one Newton-Raphson
       step, conjugate scale, reciprocal rounded to Q2.15
   * - Seed table
     - ``pue_seed_table``
     - Generated from the reference model by ``model/gen_seed_table.py``
   * - Column scaler
     - ``pue_colscale``
     - Own six-way column read mux and register, raw column capture, complex multipliers for
       ``c[i]``, two scaled-column sets, pivot-row register, column ``k`` writes
   * - Update lanes
     - ``pue_lane`` x ``LANES``
     - Complex multiply-subtract, one coefficient a lane a cycle, own clock gate
   * - Sequencer
     - ``pue_seq``
     - Request checks, status, bank role table with batch tags, batch and tone-slot counters, line
       order, SRAM addresses, tag pipeline
   * - Bank crossbar
     - ``pue_bank_xbar``
     - Bank input registers and their muxes for six request sources, update read-data mux and
       register
   * - SRAM wrapper
     - ``pue_sram`` x 6
     - ``fakeram_256x128`` behind its clock gate
   * - Register port
     - ``pue_regs``
     - Four-phase handshake in the ``cfg_clk`` domain, crossing to the core, register file
   * - Pass-through
     - ``pue_passthru``
     - Two stages of 528 flops, no reset, no enable
   * - Cell wrappers
     - ``pue_clock_gate``, ``pue_sync``
     - Clock gate with test enable, two-flop synchronizer


Storage and bank roles
----------------------

Words are stored column by column within a tone. The word at address ``tone*64 + j*4 + w`` holds rows
``4w`` to ``4w+3`` of column ``j``, row ``4w+q`` in coefficient ``q``. A bank holds one batch of four
tones in its 256 words, and the streams use the same order, so a beat's index is its address.

The column order lets a tone's update fit the slot. For each tone the read side carries the 60 words
of the update, which leave out column ``k``, and the 4 words of the next tone's column ``k``. Column
``k`` itself is written from the column scaler, as zeros or as the raw column for a small pivot. Within
each column ``j`` the word holding row ``k`` is read first, and ``p[j]`` is taken from it as it
arrives. It is bypassed to the lanes for that word and held in the pivot-row register for the other
three. The pivot row is never read on its own.

Each bank has an entry in the sequencer's role table with a role, a batch tag and a valid bit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Role
     - Use
   * - Free
     - Not in use.
   * - Loading
     - Takes a batch from the input stream.
   * - Staged
     - Holds a loaded batch, or a held result named by a finished request, until the engine takes it.
   * - Working read
     - Read by the update pass of the current downdate.
   * - Working write
     - Written by the update pass of the current downdate.
   * - Finished
     - Holds a result. It is written back in order of age and stays valid after that until reused.

A batch's staged bank becomes its working read bank and a free bank its working write bank, and the
two swap on every downdate. After the last downdate the bank holding the result is finished and the
other is freed. In steady state two banks stage, two work and two hold finished results. A new bank is
taken from the free banks first, and otherwise from the oldest finished result that has been written
back.

The valid bit is cleared by the core reset and on reuse. When a result is finished, every other entry
with the same batch tag loses its valid bit, so one batch number is never held twice. A request with
SOURCE = finished is accepted only when every batch it names is held. Its banks are then staged,
which locks them against the loader and ends their held state. Busy lasts until the last result has been written back, so such a
request never starts from a bank that is still being written back.


Pipelines
---------

Times are counted from the request time ``n``, the cycle in which a request is presented to the bank
crossbar. The crossbar registers the request at edge ``n+1`` and the SRAM samples it at edge ``n+2``,
which we call E0. Read data leave the macro after E0 and are registered by their consumer at E1.

Element update
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 10 41 41

   * - Stage
     - Edge
     - Two lanes
     - Four lanes
   * - E0
     - ``n+2``
     - SRAM read
     - SRAM read
   * - E1
     - ``n+3``
     - Update read-data register in the crossbar
     - Update read-data register in the crossbar
   * - E2
     - ``n+4``
     - Operand registers, first half (coefficients 0 and 1)
     - Operand registers, lane ``q`` takes coefficient ``q``
   * - E3
     - ``n+5``
     - Multiply, first half. Operand registers, second half (coefficients 2 and 3)
     - Multiply
   * - E4
     - ``n+6``
     - Multiply and round, first half. Multiply, second half
     - Multiply and round
   * - E5
     - ``n+7``
     - Result register, first half (subtract, saturate, zero). Multiply and round, second half
     - Result register (subtract, saturate, zero)
   * - E6
     - ``n+8``
     - Pack register takes the first half. Result register, second half
     - Pack register
   * - E7
     - ``n+9``
     - Bank input register takes the pack register and the second half's result register
     - Bank input register
   * - E8
     - ``n+10``
     - SRAM write
     - SRAM write

The write request is presented at ``n+8`` for a read presented at ``n``, so the element update takes
exactly 8 cycles from SRAM read to SRAM write, the specification's limit. Each stage holds one job of
about 700 ps at SS, so there is no spare stage. At two lanes the second half goes straight from its
result register to the bank input register. Holding it in the pack register as well would make the
update 9 cycles.

Each update read carries a tag down the pipeline (scaled-column set, word, first word of the column,
last word of the batch). The lanes take ``c[i]`` from the set named by the tag, so a word never uses
the next tone's values, wherever the slot boundary falls.

Pivot chain
~~~~~~~~~~~

Column reads have their own path. The column scaler muxes the six SRAM outputs itself and registers
the word at E1. A column is read diagonal word first (``w = k/4``), then the other three words in
ascending order. The chain is built as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Step
   * - E0
     - SRAM read of the diagonal word
   * - E1
     - Column word into the raw column register of the column scaler
   * - E2
     - Diagonal into the pivot unit's input register
   * - E3
     - Squares of the real and imaginary parts
   * - E4
     - Magnitude squared, small-pivot threshold, normalization
   * - E5
     - Seed lookup
   * - E6
     - ``t = x * y0``
   * - E7
     - ``y1``
   * - E8
     - Partial products of ``a * y1`` and ``b * y1``
   * - E9
     - Product sums
   * - E10
     - Shift by ``sh``, rounding and saturation of the reciprocal to Q2.15
   * - E11 to E18
     - Column operand register, two rows a cycle
   * - E12 to E19
     - Partial products of ``c``
   * - E13 to E20
     - Rounded ``c`` values into the set, the last at E20

The pivot unit's ``LATENCY`` (9 cycles from its input to its result) and the column scaler's
``PIVOT_CHAIN`` (20 cycles, E0 to E20) fix the chain's length, and assertions check both. The chain
is 14 cycles inside the specification's limit of 34.

The chain must finish before the next tone's first word selects its operands, one cycle before E2 of
that word. At four lanes the diagonal read of the next tone is presented at slot cycle 24 (tone 0), 20
(tones 1 and 2) or 28 (tone 3). The set is complete 22 cycles later, by cycle 46, 42 or 50, and would
be by cycle 60, 56 or 64 at the limit of 34. The next tone's first word selects its operands at cycle
71, or 75 when the next slot is a tone 0, which leaves 25 cycles as built and 11 at the limit. At two
lanes the diagonal read is at cycle 9, the set is complete by cycle 31, and the next tone needs it at
cycle 139. The last column word is read at cycle 15 and captured at 18, before the column products
start at 22.

Two scaled-column sets, chosen by tone parity, let a tone's column scaling run during the previous
tone's update. Each set holds 16 values of 32 bits, the line ``k`` and the small-pivot flag. For a
small pivot the set holds the raw column, the lanes use ``c = 0``, and the column ``k`` writes write
the raw words back.


Slot programs
-------------

A tone slot is ``SLOT = 272 / LANES`` cycles. The tables give the request-time cycle ``c`` within the
slot. ``R`` is the working read bank and ``W`` the working write bank. Update writes follow their
reads by 8 cycles, to the same address in ``W``.

At two lanes (``SLOT = 136``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Cycles
   * - Column ``k`` writes of tone ``t`` into ``W`` (``w`` = 0 to 3)
     - 1, 3, 5, 7
   * - Update reads of tone ``t`` from ``R``
     - 0, 2, ..., 118
   * - Column reads of the next tone, from its bank
     - 9, 11, 13, 15
   * - Update writes into ``W``
     - 8, 10, ..., 126

Every write falls inside its own slot, so nothing crosses a slot boundary.

At four lanes (``SLOT = 68``), by the tone's position in the downdate:

.. list-table::
   :header-rows: 1
   :widths: 10 22 26 18 24

   * - Tone
     - Column ``k`` writes
     - Update reads
     - Column reads
     - Trailing writes in the next slot
   * - 0
     - 0 to 3
     - 4 to 23, 28 to 67
     - 24 to 27
     - 0 to 7
   * - 1
     - 28 to 31
     - 0 to 19, 24 to 63
     - 20 to 23
     - 0 to 3
   * - 2
     - 4 to 7
     - 0 to 19, 24 to 63
     - 20 to 23
     - 0 to 3
   * - 3
     - 4 to 7
     - 0 to 19, 24 to 63
     - 28 to 31, from the next downdate's read bank
     - 0 to 3

The column reads of tone 3 are for tone 0 of the next downdate, or of the next batch. A read bank
then carries 240 update reads, 12 column reads and 4 trailing writes of the previous downdate, 256
accesses in 272 cycles. A prologue slot, with only the column reads of the next tone, runs when a
batch starts with nothing before it. Idle cycles can fall between slots while the engine waits for a
bank or a staged batch, but a slot never stretches. The schedule model (``tests/model/test_schedule.py``)
checks at both lane counts, across downdate and batch boundaries, that no bank is asked for two
accesses in one cycle and that every slot is 272 / ``LANES`` cycles.


Clocking and resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Everything but the register port's cfg half
   * - ``cfg_clk``
     - 5.0 ns
     - 10 ns
     - Register port handshake, ``cfg_ack``, ``cfg_rdata``, status synchronizers

Both clocks have 30 ps setup and 8 ps hold uncertainty and 5% OCV. Setup is met at SS, 0.63 V, 100 C
and hold at SS and FF. The two clocks are asynchronous and cross only in the register port:

- The cfg-domain request flop, loaded in the same cycle as the captured ``cfg_we``, ``cfg_addr`` and
  ``cfg_wdata``, reaches the core through a ``pue_sync``. The core uses the captured fields only while
  the synchronized request is high, by which time they have been steady for at least two core cycles.
- The core's acknowledge returns through a ``pue_sync``. The cfg side loads ``cfg_rdata`` from the
  core's held read data only after the synchronized acknowledge, and the core holds that data until
  the request falls.
- Busy, done and small pivot seen each cross through their own ``pue_sync``.
- From release 1.1, a register port reset raises a flush level that crosses into the core through a
  ``pue_sync``, and the core's flush acknowledge returns through another. The port captures nothing
  between the reset and the fall of that acknowledge, so no acknowledge of an access that the reset gave
  up can complete a later one, at any ratio of the two clocks (the Interface document, section Resets).
  The flush loop takes no reset, because a flush forced in the drain of an earlier one could be ended
  by that one's late answer. The registered core reset crosses into ``cfg_clk`` through a third
  ``pue_sync``, and while the port sees both resets it raises the flush and drops the drain whatever
  their state, which gives the loop a value at power-up. The port sees the core reset for up to one
  ``clk`` and three ``cfg_clk`` cycles after it ends, so the Interface document requires a register port
  reset that overlaps the core reset, or begins within that time of its end, to last sixteen cycles of
  the slower clock, long enough for the core's answer to settle on the raised flush.

The ``clk`` tree has a gated branch for each lane, enabled while the lane has an operand load or a
valid stage, and one for each SRAM, enabled by the bank's ``ce``. Every gate is an
``ICGx1_ASAP7_75t_R`` behind ``pue_clock_gate``, with ``scan_en`` on its test enable; the clock tree
stage then sizes each SRAM's gate to ``ICGx4_ASAP7_75t_R`` for the macro's clock pin and places it beside
that pin. Gating the SRAM clock with ``ce`` also keeps the macro from clocking a cycle without an access,
after which its model's read data would be unknown.

Release 1.2 keeps those ten gates and adds the ones that synthesis infers from the RTL's load conditions.
Every set of 16 or more registers that shares a load condition gets an ``ICGx2_ASAP7_75t_R`` on that
condition in place of its hold multiplexers, at most 64 registers a gate, and no register behind a
wrapper's gate gets a second one. None of the gated registers has a reset, so no reset term enters a gate's
enable, and each enable comes from core-clock flops that the reset clears. The gate's test enable is
``scan_en``, joined in layout, so every gated register shifts. From the synthesis register record
(``build/pue_power/synth_registers.tsv``), where ``set_k`` and ``set_small`` share their two gates with
the last ``set_value`` words:

======================================  =====  =====
registers                               flops  gates
======================================  =====  =====
``u_colscale.set_value``                 1024     18
``u_colscale.raw``                        512      8
``u_stream_out.slot_data``                128      2
``pack``                                  128      2
``u_bank_xbar.upd_word``                  128      2
``u_colscale.pivot_row``                   32      1
``u_colscale.pivot.a`` and ``.b``          32      1
``u_seq.pending_*``                        19      1
``u_colscale.set_k`` and ``set_small``     10      2
======================================  =====  =====

That is 2,013 flops behind 35 gates (build ``build/pue_power``). ``u_colscale.column_k`` and
``column_set`` (5 bits) are too few, and 37 bits keep their multiplexers because their enables pass
through the register port's timing exceptions or are judged late; ``u_seq.lines``, ``u_regs.req_lines``
and ``u_seq.tag`` are among them. The tree builder balances the gated branches against the rest, with leaf
clusters of 30 um against 1.0's 20 um.

Both resets are synchronous, active low at the pins, and registered once before fan-out, ``rst_n``
in ``pue`` and ``cfg_rst_n`` in ``pue_regs``. Valid and control flops are reset and datapath flops are
not. Each reset acts on its own domain only. ``s_axis_tready`` and ``m_axis_tvalid`` are gated with
the registered core reset at the port. What each reset does at the ports is given in the Interface
document, section Resets.

Scan is full scan with 16 chains, stitched in the layout flow. The ``cfg_clk`` flops are on chains of
their own, so no chain crosses between the clocks. At about 5,600 flops (estimate) a chain holds about
350.

The block is flat, so the flat timing check across a hierarchy does not apply, and the IR-drop limit
is not split with another level.


Floorplan
---------

The outline is a rectangle about 205 um wide and 128 um tall, 1.6:1, wide east to west. The regions
follow the data flow from the coefficient memory on the west to the apply engine on the east.

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 44

   * - Region
     - Size (um)
     - Area (um2)
     - Contents
   * - West column
     - 15 x 128
     - 1,920
     - Pass-through stage 1 beside the ``pt_in`` pins in the upper part, stream slices, skid buffer
       and write-back FIFO beside the stream pins in the lower part
   * - SRAM row
     - 136.3 x 84, north edge
     - 11,450
     - Six macros (8,427 um2) in three pairs, with a 12 um channel in each pair (3,024 um2) for the
       pair's bank input registers and read-data muxes
   * - North-east
     - 40 x 84, east of the SRAM row
     - 3,360
     - Pivot unit and column scaler
   * - East column
     - 12 x 128
     - 1,536
     - Pass-through stage 2 beside the ``pt_out`` pins
   * - South band
     - 178 x 44, between the columns
     - 7,832
     - Lanes under the middle and east pairs, sequencer and crossbar under the channels, register
       port against the south edge

Only the SRAMs, the pins and the two pass-through stages are placed by the floorplan. The other units
are left to the placer, and the layout picture (every cell coloured by the unit of the registers it
connects to) shows where it puts them at four lanes. The streams and register port stand where the
table says, the crossbar fills the three channels, and the sequencer stands under the middle pair above the
register port. The column scaler takes the south band under the middle and east pairs, with the pivot unit in
the south-east corner. Lanes 0 and 1 stand under the west pair and lanes 2 and 3 in the north-east
region. The scaled-column sets, which every lane reads, thus lie between the lane pairs rather than at
one end, and setup and routing close with this arrangement.

We tried to hold the plan's arrangement with placement regions for the registers of the pivot unit and
column scaler (north-east) and of the lanes (south band). Only registers keep their unit's name after
synthesis, so the logic between them stayed free. The placer packed the grouped registers against the
regions' edges and spread the pivot unit's Newton-Raphson logic away from them, and placement ended
672 ps short of the clock (run x1 in ``runs/``). A second trial (x2) gave every cell the unit of the
registers that reach it first through the signal nets and grouped whole units. Both units then stood
where the table puts them and setup closed, but the crossbar's write data had to come from lanes up to
90 um east of the first channel, 74 pins broke the slew limit at SS on those long nets, and the drop
rose to 2.63% with the lanes packed under two pairs. We keep the placer's arrangement.

In each SRAM pair the west macro is mirrored (MY) and the east macro is in N, so both pin edges face
the channel between them. The row is 3 x (16.72 + 12 + 16.72) = 136.3 um wide.

The pass-through crosses the block on M6 over the SRAM row, because M6 is the only horizontal signal
layer above the macros' M1 to M4 blockage. M5 and M7 are vertical. The row's 84 um give 1,312 M6
tracks at 64 nm, about 980 after global-route derating, of which the pass-through needs 528. Power
straps and their via stacks over the row must leave at least that many free, and the stream buses
stay in the south band.

Signals route on M1 to M7, and M8 and M9 carry power. The block's supply pins are on M9. M5 straps
cross the SRAMs' M4 supply pins.

Pins per edge
~~~~~~~~~~~~~

Counted from the port table:

.. list-table::
   :header-rows: 1
   :widths: 12 60 12 16

   * - Edge
     - Ports
     - Pins
     - Average pitch
   * - West
     - ``clk`` 1, ``rst_n`` 1, ``s_axis_*`` 131, ``m_axis_*`` 131, ``pt_in_*`` 528
     - 792
     - 162 nm over 128 um
   * - East
     - ``pt_out_*`` 528
     - 528
     - 242 nm over 128 um
   * - South
     - ``cfg_*`` 75, ``status_*`` 3, ``scan_*`` 33
     - 111
     - 1.6 um over 178 um
   * - North
     - None (SRAM row)
     - 0
     -
   * - Total
     -
     - 1,431
     -

The 528 ``pt_in`` pins sit in the upper 84 um of the west edge beside stage 1, one every 159 nm,
which is one in about every third track of M4 (48 nm pitch). The 264 stream, clock and reset pins
take the lower 44 um at 167 nm.

Port budgets
~~~~~~~~~~~~

Every input goes into a flop and every output comes from a flop, so the block's share of a port
path is only the wire and buffers between the pin and that flop. Two inputs are exceptions, and their
share also includes that logic: ``m_axis_tready`` selects the next state of the output slots (in release
1.3, slot 0's load, the ring pointers, the slot flags and the read credit), and ``s_axis_tvalid`` is
ANDed with ``s_axis_tready`` before its flop.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Left inside the block (period less delay and 30 ps)
   * - ``s_axis_*``, ``m_axis_*``, ``rst_n``
     - 400 ps
     - 570 ps
   * - ``pt_in_*``
     - 450 ps
     - 520 ps
   * - ``pt_out_*``
     - 500 ps
     - 470 ps
   * - ``cfg_*``, ``status_*``
     - 2.0 ns of 5.0 ns
     - 2.97 ns
   * - Every port in scan shift
     - 2.0 ns of 10 ns
     - 7.97 ns

Stage 1 of the pass-through sits beside the ``pt_in`` pins and stage 2 beside the ``pt_out`` pins for
these budgets. The crossing between the stages has the whole cycle.


Sizes and margins
-----------------

Cell estimate
~~~~~~~~~~~~~

The counts below are estimates, not measurements. The trial run measures the synthesized and placed
counts, and its record in ``runs/`` replaces them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Unit or class
     - Two lanes
     - Four lanes
   * - Update lanes (4,800 each)
     - 9,600
     - 19,200
   * - Column scaler arithmetic
     - 9,000
     - 9,000
   * - Column scaler registers and column mux
     - 3,000
     - 3,000
   * - Pivot unit
     - 7,500
     - 7,500
   * - Bank crossbar
     - 2,200
     - 2,200
   * - Pass-through
     - 1,100
     - 1,100
   * - Streams
     - 1,000
     - 1,000
   * - Sequencer and register port
     - 2,300
     - 2,300
   * - **Synthesized**
     - **35,700**
     - **45,300**
   * - Hold buffers on SRAM inputs (about 5 on each of 6 x 138 pins)
     - 4,140
     - 4,140
   * - Port buffers (one on each of 1,431 ports, 1,056 of them the pass-through's)
     - 1,430
     - 1,430
   * - Scan hold buffers
     - 1,500
     - 1,500
   * - Clock tree
     - 300
     - 300
   * - **Before setup repair**
     - **43,100**
     - **52,700**
   * - **Placed, with setup repair**
     - **45,000 to 48,000**
     - **56,000 to 59,000**

The specification asks for about 50,000 placed cells. The estimate put two lanes 2,000 to 5,000
below it and four lanes 6,000 to 9,000 above, which pointed to two lanes. Both lane counts meet
272 / ``LANES``, which the schedule model checks, so the choice rests on the placed count measured in
the trial runs.

Lane count
~~~~~~~~~~

The trial runs (``runs/``, r01 and r02) measured the counts below. Cells are placed standard cells
without taps, before the clock tree and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Synthesized cells
     - Placed cells
     - Standard-cell area (um2)
   * - r01, two lanes
     - 34,294
     - 37,756
     - 4,966 synthesized, 5,723 placed
   * - r02, four lanes
     - 40,032
     - 44,829
     - 5,839 synthesized, 6,747 placed

Synthesis came in below the estimate for the lanes (about 2,870 cells a lane, not 4,800), so two lanes
place 12,244 cells under 50,000 and four lanes 5,171 under it. From r01 alone, the lane's own count
(5,738 synthesized cells for two more lanes, 1.10 placed cells a synthesized cell) predicted 44,100 at
four lanes, and r02 measured 44,829. We build with four lanes. The clock tree and hold repair add
cells to both counts alike.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

At two lanes we expected about 5,600 flops. At 0.36 um2 a scan flop and 0.10 um2 a gate, the
synthesized standard-cell area is about 5,600 x 0.36 + 30,100 x 0.10 = 5,030 um2 (estimate). The trial
runs measured 4,966 um2 at two lanes and 5,839 um2 at four.

The six SRAMs take 6 x 16.72 x 84 = 8,427 um2. The core area at 53% utilization is

``A_core = (A_cells + 8,427 um2) / 0.53``

which gives 25,390 um2 for the estimate, or 201 x 126 um at 1.6:1. With the measured four-lane area
(5,839 um2 of cells, 14,266 um2 with the SRAMs at their footprint) the flow computes a core of
207.7 x 129.6 um and a die of 209.8 x 131.8 um (run r02). The regions above need
15 + 136.3 + 40 + 12 = 203 um of width and 84 + 44 = 128 um of height, so we take 205 x 128 um
(26,240 um2, 1.60:1). This outline is at 51% with the estimated cells and reaches 53% at 5,480 um2 of
cells. At RTL freeze the outline is set from the synthesized area measured in the trial run by the
formula above and is not changed after.

By the same figures, and with about 2,000 of their flops in the scaled-column sets and the pivot
pipeline, the pivot unit and column scaler need about 2,500 um2 (estimate). That is some 75% of the
north-east region, well above the block's 53%. The part of the south band below that region
(40 x 44 um) holds no other unit, so the two units can spread into it, which brings them to about
50%. The lanes, sequencer and crossbar fill about a quarter of the rest of the south band at two
lanes. The trial placement measures the utilization of each region.

RTL freeze and frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 34a4ea3. The last changes before it came from the runs: the column scaler's
set write was rewritten with whole-entry indexes after the mutant analysis showed that Yosys read the
part-select on the packed sets differently, and an assertion of the sequencer was corrected after the
four-state bench showed it firing across a one-cycle reset. Later RTL changes need a reason from a
report, a review or a failing test.

The outline was derived once from the frozen RTL's synthesized area, 14,362.9 um2 of standard cells and
SRAM footprints, by the rule above at 53% and 1.6:1, and is fixed in ``flow/floorplan.tcl``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 210.384
     - 132.300
     - 27,833.8
   * - Core
     - 208.224
     - 130.140
     - 27,098.3

Pipeline depths
~~~~~~~~~~~~~~~

- Element update, 8 cycles. The stages are the SRAM read, the crossbar's read-data register, the
  operand registers, two multiply stages, the result register, the pack register, the bank input
  register and the SRAM write. Each stage is about one 700 ps job at SS, and the limit is 8.
- Pivot chain, 20 cycles against the limit of 34. At four lanes the set is ready at least 25
  cycles before the next tone needs it, and would still be 11 cycles early at the limit.
- Pass-through, 2 cycles, exactly the two register stages. Between them lies only the wire across
  the block and its buffers.
- Tone slot, 272 / ``LANES``. At four lanes a tone needs 60 update reads and 4 column reads from the
  read side, 64 of 68 cycles. At two lanes the lanes take two cycles a word, so the 60 words take
  120 cycles and their writes end at cycle 126 of 136.

Power and IR drop
~~~~~~~~~~~~~~~~~

The SRAMs draw 30 mW at 5 mW each, as the specification sets. Logic and clock add an estimated 15 to
25 mW at TT, so the block draws 45 to 55 mW, which is 64 to 79 mA at 0.7 V. The sustained workload run
provides the activity for the power analysis.

The IR-drop limit is 3% of 0.7 V, 21 mV on each rail. Because the block is flat, the whole 21 mV is
its own. The SRAM has a typical-only Liberty and the power analysis takes the specification's 5 mW for
each macro, so every power and IR-drop figure below is an estimate.

Run r06 measured a drop of 50.4 mV on VDD at the north end of the first SRAM channel, where the top rows
drew their supply along a single M5 strap, and an M6 pair along the core's north edge (r07) brought it to
18.9 mV (2.70%). That left 2.1 mV of margin, and r08's current map showed why the channels still held the
worst point. The channels carry the densest current in the block (bank input registers, read-data muxes,
SRAM clock gates and the hold buffers on the SRAM inputs), and no M7 strap of the regular 21.6 um pitch
falls inside the first channel, so it was fed sideways along the M6 straps over the SRAMs. The grid now
gives every channel that the regular pitch misses an M7 pair of its own down its middle, found from the
SRAM pairs' positions, and an M8 pair along the north edge. This ties the channels' supply to the SRAM
pairs' pitch, not to where cells land. In r09 the drop is 13.8 mV (1.97%) on VDD and 13.2 mV (1.89%) on
VSS, with the worst point east of the SRAM row among lanes 2 and 3, on 65.8 mW (estimate) on the
sustained workload.

Release 1.1's sign-off (run r17) puts 27.2 mW into logic and clock tree, above the 15 to 25 mW estimated
here, and the SRAM Liberty's own power (8.6 mW) comes on top of the specification's 30 mW. The estimate had
left out three things: every flop draws about 1.1 uW on its clock alone, the pass-through's data changes in
half the cycles across the whole die (7.0 mW), and hold repair puts 20,220 buffers and inverters on paths
whose data moves (7.8 mW). ``runs/r17_power_breakdown.rst`` gives the breakdown by unit, cell class and
register group. Release 1.2 lowers the logic power with clock gates inferred from the RTL's load conditions,
wider leaf clusters in the clock tree and the kit's delay cells in hold repair on global routes, to
24.8 mW in run r24 (8.7% under release 1.1), with a static IR drop of 2.03% on VDD.

Timing through the SRAMs is an estimate too. The constraints derate the macro's cell delays by 10% (0.90
early, 1.10 late), twice the 5% of every other cell. In r09 the worst setup slack from an SRAM output is
+224 ps at SS and the worst hold slack into an SRAM input +26 ps at FF (estimates).


Hazards
-------

- The ``p[j]`` bypass for the first word of each column is the one same-cycle dependence in the lanes.
- At four lanes a tone's read side carries 64 accesses in 68 cycles, and the trailing writes of the
  previous downdate take 4 more of the read bank's cycles. An extra read per tone would break
  272 / ``LANES``.
- The platform's ``fakeram_256x128`` simulation model ORs each write into the old word. Every
  simulation uses the project's plain-write model of the macro (``sim/fakeram_256x128.v``).
- The macro model drives unknown read data after a clocked cycle with ``ce`` low, so read data are
  captured only after a real read.
- The scaled-column and pivot-row registers fan out to every lane. The lane operand registers are
  cloned per lane, and every cloned register is listed with its fanout before and after.


Verification
------------

The top-level testbench (``tb/pue_tb.sv``) is written from the specification and the Interface
document and checks every result beat against the cases that the reference model generates
(``tests/gen_cases.py``). Its nine runs are the sustained workload, random line orders with saturation
and small pivots, further idling from held results, bank reuse, backpressure, each reset alone at every
phase, and register and request errors. Release 1.1 adds three runs of the register-port handshake at ``clk``
to ``cfg_clk`` ratios of 5:1, 1:1 and 1:4, and the register port's unit bench sweeps the same ratios at
16 phases each, with a reset on every edge of an access (``eco/register_port_tests.patch``). Unit
benches check each arithmetic unit bit for bit against the model and each port unit at full rate,
under backpressure and through resets. The sequencer's unit bench checks the status registers after every
edge against a model in which a CLEAR acts before every other update of its cycle, with random CLEAR,
START, framing error, small-pivot and last-beat traffic, and clears in the cycle of a small-pivot count
after 0 to 7 and after 12 counted cases. The top-level testbench writes CLEAR only while no request runs,
alone or with START. Own checks cover what sign-off does not measure: the pivot chain and element update latency at the SRAM pins
(``tests/latency``), the SLVT share and the fanout of the operand registers (``scripts/``), the scan
shift through every chain and a four-state simulation after reset (``tests/scan``, ``tests/xprop``).

The mutant analysis of 2026-12-20 (commit f6d0ad2, with the reuse run's new cases in the working tree)
passes both bars. It caught 30 of 30 mutants over all modules (one other proved equivalent, one set
aside by sign-off's rule) and 18 of 20 in control logic (one other proved equivalent). Two mutants
survive, and both are equivalent at the ports.

Of the three survivors of the analysis before it, the allocator's is now caught by the reuse run. It
inverts ``!reuse_found`` for bank 2 in the allocator, so a reuse takes bank 2 whenever a lower bank
holds a written-back result, however young bank 2's result is. The Interface document, section Held results,
now fixes the order in which older results are given up (a free bank first, then the oldest finished
result once it is written back). The reuse run ends with a core reset, six single-batch streams and
requests with SOURCE = finished that name results beyond the two most recent. A request naming the
result that the sixth stream gave up must be refused with code 3 and one naming the next oldest
accepted, and likewise after a stream of two batches. The mutant gives up a younger result and fails the
first of these requests.

The survivors are:

- ``col_first`` inverted in the sequencer. The column scaler then captures ``k`` and set, and starts
  the pivot unit, on the three words after the diagonal word instead of on it. All four words of a
  column are read in one slot, with ``k`` and set copied from slot registers that change only at a
  slot start, so every word carries the same values. The diagonal word is already captured when the
  pivot starts, so the reciprocal and the set are the same. They are complete one cycle later (two at
  two lanes), well inside the 25 cycles of margin, and a small pivot is counted one cycle later. The
  interface does not fix that cycle, because register accesses cross between the clocks at no fixed
  time, and a core reset clears the count either way. In an RTL simulation the pivot unit's assertion
  on the spacing of its inputs fires on this mutant (test=random and test=reset_core with the mutation
  applied by hand, while every port check passed), but the mutant analysis simulates a netlist without
  the assertions.
- The column scaler's set register loaded on every cycle instead of on the first word of a column.
  The register is read only while the column's products run, from the pivot result to the last value
  of the set. The column read tags are copied from the same slot registers, so the value they carry
  changes only at a slot start, and the products end by slot cycle 50 of 68 (31 of 136 at two lanes).
  In that window the register therefore holds what the first word loaded. The same two runs pass with
  this mutation applied by hand.

The mutant analysis of release 1.1 (runs r14 and r17, ECO configuration) passes both bars with these
two and one more survivor, also equivalent at the ports:

- ``core_ack`` stuck at 0 in the core's flush acknowledge, so the core answers a flush once it sees the
  request low, without waiting for its own acknowledge to fall. The acknowledge then falls at the same
  core edge at which the flush acknowledge rises, and the port may see both high for a cycle. The port
  cannot act on it: the request is already low, so nothing completes, and the port lowers the flush
  and waits for the flush acknowledge to fall before it captures again, a full crossing each way, by
  which time the acknowledge has fallen too. The capture also waits for the synchronized acknowledge to
  be low. The register port's unit bench passes with this mutation, at every ratio and phase, and so do
  its families for both resets, power-up from random flop values and a port reset just after a core reset
  (applied by hand to release 1.1's patched RTL: 49,974,837 checks, 0 failed).

The bench run of the same date passes all nine runs with the new cases (13 of 13 items, tone slot 68
cycles).

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 is a faster speed grade of the block: release 1.1's function, register map, ports, pins, pin
order and outline at an 833 ps ``clk``, a drop-in replacement for release 1.2. ``cfg_clk`` stays at 200 MHz
and scan shift at 100 MHz. Its RTL is release 1.1's with the patches in ``grade/``, which make applies to a
copy in ``build/pue_1200mhz/src``, and its constraints are ``constraints/pue_1200mhz.sdc``: release 1.1's with
the core period and the three crossing bounds of one core period at 833 ps. The specification's 5 mW per
SRAM scale with the clock to 6 mW for power and IR drop.

Timing budget
~~~~~~~~~~~~~

Run r26 timed release 1.2's final layout at 833 ps with sign-off's parasitics. Of the stages that fail
there, the overhead of a stage (clock to output of the launching flop, setup, the 30 ps uncertainty and the
skew between launch and capture) is 146 to 219 ps, 165 ps on average. A grade stage may therefore hold about
630 ps of routed logic at SS, and we plan each at 600 ps or less. At 1.0 GHz the limiting stages held 700 to
815 ps, so each had to lose 150 to 215 ps.

Synthesis at 1.0 GHz had built every stage that met 1 ns as cheaply as it could: the lanes' subtract was a
chain of 16 full adders. Synthesized at 833 ps, release 1.1's RTL as it stands reaches +24.9 ps of setup
slack at SS in sign-off's timing (trial g01 in ``runs/g01_grade_trials.rst``), but only with 21.4% of its
cells in SLVT against the specification's 25%, and with the multiplies at the edge of what synthesis can
reach. The grade therefore splits the multiplies, and every stage it changes reaches 500 ps or less when
synthesized alone at SS:

- Lanes. The column scaler delivers ``p`` as radix-4 Booth digits, recoded before the set select so that the
  select path is not lengthened. E3 holds the carry-save rows of the complex product from a 4:2 compressor
  tree, E4 the product sum's quotient and round-up bit, and E5 the result, in which the round-up enters the
  subtract as its carry.
- Pivot unit. Every multiply becomes a partial-product stage and a sum stage, and normalization and
  denormalization take two stages each: 13 stages instead of 9.
- Column scaler. The Booth digits of ``r`` are registered with the first operands, the products are formed
  in three slices of ``r`` and summed in a stage of their own, and the rounding is the last stage into the
  set: one stage more than before.
- Output stream. The slots behind the output register form a ring written at its tail, so ``m_axis_tready``
  meets 15 endpoints instead of more than 400, and every beat leaves in the same cycle as before.

The sequencer is unchanged: synthesized alone at 560 ps its bank-role searches close in about 500 ps of
logic, so no decision moves a cycle.

Element update
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 10 41 41

   * - Stage
     - Edge
     - Release 1.2
     - Release 1.3
   * - E0
     - ``n+2``
     - SRAM read
     - SRAM read
   * - E1
     - ``n+3``
     - Update read-data register
     - Update read-data register
   * - E2
     - ``n+4``
     - Operand registers (``x``, ``c``, ``p``)
     - Operand registers (``x``, ``c``, Booth digits of ``p``)
   * - E3
     - ``n+5``
     - Partial products, ``p`` split on its byte boundary
     - Booth partial products reduced to two carry-save rows for each part
   * - E4
     - ``n+6``
     - Product sum, rounding, saturation
     - Product sum, quotient and round-up bit
   * - E5
     - ``n+7``
     - Result register (subtract, saturate, zero)
     - Result register (rounded product subtracted in one add, saturate, zero)
   * - E6
     - ``n+8``
     - Pack register
     - Pack register
   * - E7
     - ``n+9``
     - Bank input register
     - Bank input register
   * - E8
     - ``n+10``
     - SRAM write
     - SRAM write

The table is for four lanes. At two lanes each half of a word takes the lane one cycle after the other, as
in release 1.2, and the update takes exactly 8 cycles at both lane counts, which the slot programs need:
a 7-cycle update would write the read of cycle 24 at cycle 31 and a 9-cycle one the read of cycle 19 at
cycle 28, each onto a column ``k`` write in the single-port write bank. The grade's latency check requires
the shortest and the longest update to be 8 cycles.

Pivot chain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Step
   * - E0
     - SRAM read of the diagonal word
   * - E1
     - Column word into the raw column register of the column scaler
   * - E2
     - Diagonal into the pivot unit's input register, picked by a one-hot select of ``k``
   * - E3
     - Partial squares, ``a * a[15:8]`` and ``a * a[7:0]`` and the same for ``b``
   * - E4
     - Magnitude squared
   * - E5
     - Small-pivot threshold, normalization
   * - E6
     - Seed lookup
   * - E7
     - Partial products of ``t = x * y0``, ``y0`` split on bit 6
   * - E8
     - ``t``, kept as ``~t[29:11]`` and a flag for ``t[10:0] = 0``
   * - E9
     - Partial products of ``y0 * ef``, ``ef`` split on bit 10
   * - E10
     - ``y1``
   * - E11
     - Partial products of ``a * y1`` and ``b * y1``, ``y1`` in three slices of 7 bits
   * - E12
     - Product sums
   * - E13
     - Shift by ``sh`` and the rounding decision
   * - E14
     - Rounding, negation and saturation of the reciprocal to Q2.15
   * - E15 to E22
     - Column operand register, two rows a cycle, with the Booth digits of ``r`` loaded at E15
   * - E16 to E23
     - Slice products of ``c``, three digits of ``r`` each
   * - E17 to E24
     - Slice sums, with half an LSB added for the rounding
   * - E18 to E25
     - Saturated ``c`` values into the set, the last at E25

The pivot unit's ``LATENCY`` is 13 and the column scaler's ``PIVOT_CHAIN`` 25 (E0 to E25), 9 cycles inside
the specification's limit of 34. Counted from the request of the diagonal read, the set is complete 27
cycles later. At four lanes that is slot cycle 51 (tone 0), 47 (tones 1 and 2) or 55 (tone 3), and the next
tone's first word selects its operands at cycle 71, or 75 before a tone 0, so 20 cycles are left (11 at the
limit of 34). At two lanes the set is complete by cycle 36 and needed at 139. The pivot's only enable is on
its input register, so each stage holds its value until the next diagonal, and the column capture, ``k``
and set stay in use until the set is complete, which an assertion checks.

Clocking, power and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.2's clock structure: the ten wrapper gates, the gates that synthesis infers
from the RTL's load conditions (52 in all in the grade, whose new pipeline registers mostly load on every
edge), the tree builder's options of release 1.2 and its leaf clusters of 30 um. No SRAM clock branch is
moved. Its tree puts the SRAM clock pins 11.1 ps (mean) and 21.0 ps (latest) after the registers' mean at SS,
against 31.7 and 45.1 ps in release 1.2 (clock reports of runs r28 and r26), and with that the read side of
every SRAM meets 833 ps in sign-off, so the branches are budgeted as built. Moving each SRAM gate's clock input one level up the tree brought the pins
to or before the mean in a scratch trial on placement estimates; it stays unbuilt, since nothing needs it.

At 6 mW per SRAM the grade draws 78.3 mW on the sustained workload (estimate), of which 46.1 mW in the SRAMs
and 32.2 mW in logic and clock tree, and its static IR drop is 1.82% (12.8 mV) against the limit of 3%, both
from the sign-off of run r28 (``runs/r28_release_1_3.rst``).

Sign-off's mutant analysis of the grade's RTL (trial g04 and run r28) catches 29 of 30 mutants over all modules and 17 of
20 in control logic. Three of its four survivors are release 1.2's (93, 99 and 100: the sequencer's
``col_first``, the column scaler's set register and the register port's ``core_ack``, above). The fourth, 30,
inverts the test enable of bank 5's clock gate, so the gate stays open
in functional mode and the macro is clocked in cycles without an access. The macro then ignores its inputs,
since ``ce`` is low, and drives unknown read data, which no register captures, because read data are taken
only in the cycle after a real read. No output changes, so no run of the locked bench can catch it, and it
is listed as equivalent at the ports.

Runs
----

The schedule model (``tests/model/test_schedule.py``) passes at both lane counts. The trial runs r01
(two lanes) and r02 (four lanes) reached placement with setup met at SS before the clock tree. Runs
r03 to r05 built the clock trees, routing and the electrical repairs, and r06 took the frozen RTL to
GDS and through the whole sign-off, which failed only on static IR drop. r07 added a supply strap along
the core's north edge and passed the whole sign-off on a layout built in a scratch folder. r08 was the
first ``make signoff`` from a clean checkout at the pinned thread count and passed. r09 added the ECO
stage and the channel supply and passed from a clean checkout with every own check. r10 found that a
release run must record its figures in a sign-off run of its own, and r11 signed off release 1.0 under
the release bars with r09's layout and figures. Trial x1 tried placement regions for the units and judged the channel
supply. The records are in ``runs/``. The Design review document lists which test or run covers each
known fault.
Figures marked as estimates above stay estimates.
