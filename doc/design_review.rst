Design review
=============

Each row below is a case in which the design, as first planned, fails. It gives the failing case, its
severity, the change that removes it (or the reason why none is needed), and the test or run that
shows it removed. Rows DR-1 to DR-12 were found in the review of the plan before design work. Rows
DR-13 to DR-16 came from a second review of the plan against the specification. Rows DR-17 and DR-18
came from the current map of the first clean sign-off run and from the mutant analysis. The table
after it holds the review of release 1.1's register-port ECO.

A fault is serious when it gives wrong results, loses data or misses a target of the specification.
It is minor when it costs margin or decides a parameter.

The last column says whether the covering test or run has been made. A row is covered when its test
passes or its run record is in ``runs/``. The bench runs named here pass at four lanes, the built
lane count; the latency check also runs the whole block at two lanes on a three-batch workload.

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - DR-1
     - At four lanes with two idle lines, writes trail reads by 8 cycles. At a downdate boundary the
       new read bank would take 8 trailing writes, 12 column reads and 256 update reads, which is 276
       accesses in 272 cycles, and the tone slot would grow from 68 to 69 cycles.
     - Serious
     - Column ``k`` is not read in the update pass. Its four words are written from the column
       scaler, as zeros or as the raw column for a small pivot. The write-side roles switch after the
       read side. A read bank then carries 240 update reads, 12 column reads and 4 trailing writes a
       downdate.
     - ``tests/model/test_schedule.py`` at two and four lanes across downdate and batch boundaries.
       Bench ``test=workload`` at four lanes (tone slot 68 cycles, checked against 272/LANES). The
       latency check's workload at two lanes.
     - Covered
   * - DR-2
     - At two lanes, update reads and their writes 8 cycles later both fall on even cycles. Writes
       that crossed a downdate boundary would meet the next downdate's reads on the same bank, four
       times a boundary.
     - Minor
     - The two-lane slot ends its update reads at cycle 118 and its writes at cycle 126, inside the
       136-cycle slot, so no write crosses a slot boundary.
     - ``tests/model/test_schedule.py`` at two lanes. The latency check's workload at two lanes.
     - Covered
   * - DR-3
     - At four lanes the last word of a tone is read at slot cycle 67 and reaches operand select at
       69. A scaled-column set swapped at the slot boundary (68) would give it the next tone's
       ``c[i]`` and ``k``.
     - Serious
     - Two scaled-column sets, chosen by tone parity. Each update read carries its set, word,
       first-word flag and last flag down the pipeline, so every word uses its own tone's set
       whatever the slot boundary.
     - Bench ``test=random`` with a different line in each downdate at four lanes. At two lanes, the
       latency check's workload with lines 0, 15 and 6.
     - Covered
   * - DR-4
     - The platform's simulation model of ``fakeram_256x128`` ORs each write into the old word, so
       every downdate over a used bank is wrong in our own simulations.
     - Serious
     - Every simulation uses the project's plain-write model of the macro, in which a write replaces
       the word.
     - ``tests/unit/fakeram_model_tb.sv`` (write over a non-zero word). Every bench run.
     - Covered
   * - DR-5
     - At a downdate boundary a column read from one bank and an update read from another fall in
       the same cycle, with one read-data register between them.
     - Minor
     - The column scaler has its own six-way read mux and register.
     - ``tests/model/test_schedule.py``. Bench ``test=workload`` and ``test=random`` at four lanes.
     - Covered
   * - DR-6
     - Core reset alone during a register read. The core raises its acknowledge, the reset clears it
       two cycles later, and the port may return 0. After the reset the core repeats the read and
       raises an acknowledge that no request owns, which completes the host's next access without
       performing it.
     - Serious
     - The core reset clears the core's acknowledge only while the synchronized request is low, and
       no access is performed during the reset. An access taken before the reset completes exactly
       once, and one that arrives during it waits until it ends.
     - Bench ``test=reset_core``, with the reset at every phase of a register access and an access in
       the first cycle after the reset.
     - Covered
   * - DR-7
     - A request with SOURCE = finished names batch 20 after its bank was reused for batch 22. The
       engine downdates batch 22 and returns it as batch 20 without an error. The same happens with a
       batch count of three and after a core reset.
     - Serious
     - Each bank's role entry holds a batch tag and a valid bit, cleared by the core reset and on
       reuse. A finished request is accepted only when every batch it names is held, and those banks
       are then locked against the loader. Otherwise it is refused with code 3, as is a count above
       two.
     - Bench ``test=finished``: a held batch, an overwritten batch, a count of three, and a request
       after a core reset. Bench ``test=held`` and ``test=reuse``.
     - Covered
   * - DR-8
     - A core reset sampled at one edge acts at the next, but the registered ``s_axis_tready`` is
       still 1 in the cycle between, so a beat (possibly the last of a batch) completes and is lost.
       ``m_axis_tvalid`` has the same fault.
     - Serious
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated at the port with the registered reset, so
       the first edge that samples ``rst_n`` low blocks the handshake in the next cycle.
     - Bench ``test=reset_core`` on the first, a middle and the last beat, with an assertion in every
       run that no handshake completes during the reset.
     - Covered
   * - DR-9
     - At four lanes the lanes under the middle SRAM pair get 1,800 to 2,200 um2 for 1,900 to 2,500
       um2 of cells. The south band reaches 62 to 73% after growth while 3,500 um2 east of the SRAM
       row stays empty.
     - Serious at four lanes
     - The region east of the SRAM row is open to the pivot unit and column scaler, and the outline
       is sized from the synthesized area at the chosen lane count. The placer is not fenced: at four
       lanes it puts lanes 2 and 3 east of the row and the column scaler and pivot unit in the south
       band under the middle and east pairs, with setup met. Regions holding the plan's arrangement
       left the pivot unit's logic apart from its registers and missed setup by 672 ps at placement
       (x1). Whole units in the regions met setup but broke the slew limit on 74 pins and raised the
       drop to 2.63% (x2).
     - Trial placement r02 in ``runs/`` (picture, utilization 0.569, setup WNS +20 ps before the
       clock tree); the unit-coloured picture of the signed-off run; trials x1 and x2 (regions).
     - Covered
   * - DR-10
     - The growth allowance of 10 to 20% leaves out the SRAM input hold buffers (about 4,100), port
       buffers (about 1,430), scan hold buffers (about 1,500) and the clock tree. Placed counts move by
       several thousand cells, enough to change the choice of lane count.
     - Minor (decides the lane count)
     - The cell estimate counts these classes. The lane count is chosen on the placed count measured
       in the trial run.
     - Trial runs r01 and r02 in ``runs/`` with cell counts by class; four lanes chosen.
     - Covered
   * - DR-11
     - The pass-through can cross the SRAM row only on M6, because M5 and M7 are vertical. It needs
       528 of about 980 usable tracks, with power via stacks and any stream bus competing for them.
     - Minor
     - M6 is the crossing layer. The strap pitch keeps 528 tracks and a margin free over the row,
       and the stream buses stay in the south band.
     - Global route of trial run r02: no overflow, M6 at 36% of its capacity, 341 to 843 signal nets
       and 84 strap tracks of the 1,312 M6 tracks over each SRAM.
     - Covered
   * - DR-12
     - If the ``cfg_req`` pin fed the core's synchronizer, the core could see a request about 4 ns
       after the ``cfg_clk`` edge, before the fields are captured at 5 ns.
     - Minor
     - The cfg-domain request flop, loaded in the same cycle as the fields, is the signal that is
       synchronized.
     - Sign-off clock-domain crossing check (qualified data). Bench ``test=reset_cfg`` and the
       register accesses of every bench run.
     - Covered (crossings check of the whole sign-off run r06)
   * - DR-13
     - A request with SOURCE = finished could overwrite a result that is still being written back.
     - Serious
     - Busy lasts until the last beat of the request's last result has been taken, and a START while
       busy is refused with code 1. A finished request can therefore be accepted only when every
       finished bank has been written back.
     - Bench ``test=errors`` (requests while busy, a finished request among them),
       ``test=finished``, and ``test=backpressure`` (a finished request after a held-off
       write-back).
     - Covered
   * - DR-14
     - Two finished banks could hold the same batch tag, and a finished request could then start from
       the older result.
     - Serious
     - When a result is finished, every other entry with the same batch tag loses its valid bit.
     - Bench ``test=finished``: one batch streamed twice with different lines, then continued from
       the finished result. Bench ``test=held``.
     - Covered
   * - DR-15
     - After a core reset in the middle of a batch, the block and the coefficient memory could resume
       the streams out of step.
     - Serious
     - By an integration rule, ``rst_n`` also resets the coefficient memory's two stream ends, which drop
       interrupted and queued transfers and restart at beat 0 of the next request. The block drops
       its partial batch.
     - Bench ``test=reset_core``, with the reset in the middle of a batch on the input and on the
       output stream.
     - Covered
   * - DR-16
     - At two lanes the element update would take 9 cycles against the specification's limit of 8 if
       both halves of a word waited for a pack register.
     - Serious
     - At two lanes the second half's result register feeds the bank input register directly, beside
       the first half held in the pack register, so the write falls at E8.
     - Assertion in the RTL that every update write follows its read by exactly 8 cycles. The latency
       check ``tests/latency/run.sh`` measures 8 cycles at the SRAM pins at two and four lanes.
     - Covered
   * - DR-17
     - The first SRAM channel has no M7 strap of the regular pitch, so its cells draw their supply
       sideways along the M6 straps over the SRAMs. The static drop sat at 2.70% against 3% at the
       channel's north end (r07, r08), and a denser placement there could cross the limit.
     - Minor (margin)
     - Every channel that the regular pitch misses gets an M7 pair down its middle, found from the
       SRAM pairs, and an M8 pair runs along the north edge.
     - Run r09: 1.97% on VDD, worst point no longer in a channel (estimate, 5 mW per SRAM).
     - Covered
   * - DR-18
     - The Interface document left open which older result a new batch gives up, so the order of the
       allocator was untested and a mutant that gives up a younger result survived.
     - Minor
     - The Interface document fixes the order (a free bank first, then the oldest finished result
       once it is written back). The design already followed it.
     - Bench ``test=reuse``: requests with SOURCE = finished naming results beyond the two most
       recent are accepted or refused by the rule; the mutant analysis catches the mutant.
     - Covered


Register port ECO
-----------------

The register port of release 1.0 let an acknowledge complete an access that was not its own after a
register port reset. The change that release 1.1 makes as an ECO was reviewed before its RTL, by working
the handshake by hand through a reset of either clock at each phase of an access, at ``clk`` to
``cfg_clk`` ratios of 5:1, 1:1 and 1:4. Rows ER-1 to ER-5 came from the review of the change's plan,
rows ER-6 to ER-10 from the review of the proposed handshake against the Interface document, row ER-11
from the four-state check of run r14, and rows ER-12 and ER-13 from the review of the fix for ER-11. The unit
bench named below is the register port's (``tests/unit/pue_regs_tb.sv`` as patched by
``eco/register_port_tests.patch``), and ``test=cfg_handshake`` is the top-level bench's run at the three
ratios.

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - ER-1
     - After a register port reset, access B is completed by access A's acknowledge. At 1:4 B is never
       performed and a read returns A's data. At 1:1 every later access is completed by the acknowledge
       of the one before. At 5:1, with the reset at A's capture edge, ``cfg_rdata`` is right only by 1 to
       3 ns.
     - Serious
     - The reset raises a flush, and the port captures nothing until the core has answered it with its
       request and acknowledge low. Every ``cfg_ack`` then belongs to the access that the host holds.
     - Unit bench at the three ratios, 16 phases each, several accesses after every reset, writes read
       back and reads against a register model. ``test=cfg_handshake`` at the three ratios. Release 1.0
       fails both (r13).
     - Covered
   * - ER-2
     - At 1:4, a register port reset sampled at A's capture edge leaves the request high for one
       ``cfg_clk`` cycle with no ``clk`` edge in it, so A is lost with no ``cfg_ack``.
     - Serious
     - The Interface document states that an access given up by a register port reset is performed at
       most once and gets no ``cfg_ack``. The next access is captured only after the flush, so none is
       lost.
     - Unit bench at every phase and ratio: every access the host holds is acknowledged within a bound,
       and a given-up write takes effect at most once.
     - Covered
   * - ER-3
     - Fixed periods keep one phase for a whole run, so a design that still loses an access can pass.
       The crossing check does not judge pulse width, data stability or reset-domain crossings.
     - Serious
     - The resets are put on every ``cfg_clk`` edge from capture to idle, and the phase of ``clk`` is
       moved across a whole cycle (16 steps in the unit bench, periods just off the ratio in the
       top-level runs, which fail when the resets miss an eighth of the phase).
     - Unit bench and ``test=cfg_handshake``.
     - Covered
   * - ER-4
     - Timing repair upsizes a start cell beside the port and legalization moves it, and the router
       moves neighbouring wires, so a ``[frozen]`` placement and a rerouted-nets goal set from the patch
       alone fail.
     - Medium
     - Every start cell is locked during legalization and held (do-not-touch) during repair. The goals
       are set from the first ECO rounds, the rerouted nets with the 104 neighbours that the router moved.
     - Frozen figures against their goals in r13 and in the release run.
     - Covered
   * - ER-5
     - The plan released nothing if the ECO missed a ``[frozen]`` goal, against the specification's rule
       for a target missed by three attempts.
     - Medium
     - A missed target stays in ``signoff/pending`` with its best figure and cause, and the release goes
       on from the best routed database, with the README saying that it is not signed off.
     - README and ``signoff/pending`` of release 1.1.
     - Covered
   * - ER-6
     - A second register port reset lands in the drain of the first one's flush, before the core has
       seen the flush fall. It raises the flush again, so the core may see a short low pulse and answer
       it with a short acknowledge pulse. The port takes that stale answer as the answer to its new
       flush, goes idle early and captures access B. The core's late answer then ends the flush of a
       third reset placed just after B's capture, so the port captures C while the core still sees B's
       request high. The unit bench shows it at 1:4 with second resets 2 or 3 cycles into the drain.
     - Serious
     - A register port reset raises the flush only from idle, or holds it. A drain under way finishes
       first, since the request has been low since that drain's flush rose.
     - Unit bench, family "cfg reset in drain": second reset 0 to 5 cycles into the drain, third 0 to 5
       cycles after the next capture, 16 phases at each ratio. The port before the fix fails 151 of
       11,040 trials at 1:4, the fixed port none.
     - Covered
   * - ER-7
     - At 1:4, with both reset pins low for only 20 ns at power-up, power-up values in the core's request
       path and the captured fields survive, and the core performs an access that nobody requested
       (possibly START or CLEAR), with no ``cfg_ack``. A four-state run does not show it.
     - Medium
     - The Interface document requires both resets low together at power-up, with both clocks running,
       for at least sixteen cycles of the slower clock (ten before ER-13). The review's two-state runs
       with random power-up values gave no failure in 300 runs at the three ratios with ten.
     - Unit bench, family "power-up": every flop of the port set to a random value, then both resets
       for exactly sixteen cycles of the slower clock at a random phase and 6 to 9 accesses, 512 trials
       at each ratio, none failed (none either at ten). With the resets together for 0, 1 or 2 cycles it
       fails (at 1 cycle 61, 226 and 28 of 512 trials at 5:1, 1:1 and 1:4), with unrequested writes
       among the failures.
     - Covered
   * - ER-8
     - ``cfg_req`` drives the capture and retire logic before any flop, so the Interface document's
       statement that every input goes into a flop first is not true of it (as in release 1.0).
     - Minor
     - None in the RTL. The Interface document, section Ports, now says that ``cfg_req`` reaches the
       capture and retire logic directly and acts at the next edge of ``cfg_clk``.
     - None.
     - Covered (text)
   * - ER-9
     - An access captured late in a core reset is performed in the second or third core cycle after the
       reset, not the first, about a quarter of the time in the review's simulation.
     - Minor
     - The Interface document now says the first to third core cycle.
     - The unit bench's core-reset families check that every access completes once; the cycle is not
       checked.
     - Covered (text)
   * - ER-10
     - The Interface document's words for "reset" and "idle" do not match the RTL: two handshake
       synchronizers in the ``cfg_clk`` domain have no reset, and the port is idle only once the core's
       acknowledge has fallen and crossed back, so the capture cycle cannot be predicted from the text.
     - Minor
     - The Interface document now defines the idle port (request low, synchronized acknowledge low, no
       flush or drain) in section Register port, and says in section Resets that the handshake's
       synchronizers, the core acknowledge and the flush loop take no reset.
     - None.
     - Covered (text)
   * - ER-11
     - From an all-unknown start the flush, the draining flag, the core's flush acknowledge and their
       synchronizers keep no value through both resets, since the ER-6 fix raises the flush only from
       idle. No access completes, and in the netlist ``cfg_ack`` and the stream handshakes go unknown
       (four-state check, run r14).
     - Medium
     - The registered core reset crosses into ``cfg_clk``, and while the port sees both resets it raises
       the flush and drops the drain whatever their state. The Interface document requires the two
       resets, whenever they are low together, to stay so for sixteen cycles of the slower clock (ten
       before ER-12).
     - Four-state check on the RTL and the ECO's netlist (runs r15 and r16). Unit bench, family "both
       resets": both resets for sixteen to twenty-three cycles of the slower clock from each edge of an
       access, in a flush and in a drain, in the four orders of start and end, none of 16,416 trials
       failed at the three ratios (none either with the old ten-cycle minimum).
     - Covered
   * - ER-12
     - The port still sees the core reset for up to one ``clk`` and three ``cfg_clk`` cycles after
       ``rst_n`` rises. A short register port reset that begins then, while a flush drains, is taken as
       both resets: the flush is raised in the drain, the drain's stale answer ends it, and the answer to
       the raised flush later ends the flush of the next reset at once. At 1:1 the port then acknowledges
       access B with access A's acknowledge and data, and at 1:4 it performs one access twice. The
       review's simulations failed 5 of 300 runs at 1:1 and 97 of 300 at 1:4, none at 5:1.
     - Serious
     - The Interface document requires a register port reset that begins less than two ``clk`` cycles
       plus four ``cfg_clk`` cycles after ``rst_n`` rises to last sixteen cycles of the slower clock, like one that
       overlaps the core reset, so the core's answer settles on the raised flush before the port acts on
       it. The review's runs with no such reset inside that window had no failure (500 runs at each
       ratio).
     - Unit bench, family "cfg reset after core reset": a register port reset 0 to 6 ``cfg_clk`` edges
       after the last edge that samples the core reset, in a drain, in a flush, after both resets and on
       an access, lasting sixteen cycles of the slower clock, then a short register port reset just after
       the next capture. 3,584 trials at each ratio, none failed. With the first reset one cycle long
       (the rule broken) 14 trials fail at 1:1 and 149 at 1:4.
     - Covered
   * - ER-13
     - The Interface document says a register port reset in a drain lets the drain finish, which the port
       does not do while it sees the core reset, and it gave no bound on how long the port sees the core
       reset after ``rst_n`` rises. The review also derived that the flush loop settles within five
       ``clk`` and eight ``cfg_clk`` cycles, which left no margin under a ten-cycle rule at 1:1.
     - Minor
     - The Interface document names the exception, gives the window, and raises both rules to sixteen
       cycles of the slower clock.
     - None.
     - Covered (text)


Release 1.2
-----------

Release 1.2 builds release 1.1's RTL again for lower power, with no RTL change. Rows PR-1 to PR-5 came from
the review of its plan, which recomputed the power budget and worked the interface, proof and build rules
through by reading. Rows PR-6 to PR-11 came from a second review of the proposed change, given the
specification, the plan's sections on clocking and on power, the change, and the trial runs r18 to r19 in
progress; it worked reset, enable timing at SS, hold at FF, scan shift, activity, the existing gates, the pins
and the power budget through, and found no functional or timing fault. A fault is serious here when it makes
the release miss a target or fail its proof, medium when it costs much of the gain or leaves a target
unjudged, and low otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - PR-1
     - 10% of the logic power is 3.6 mW by the first figure. The 1,316 lane flops are already gated and the
       1,056 pass-through flops take new data every cycle; the pivot and column-scaler groups with an RTL
       enable save about 1.2 mW if they stop in every cycle, so a 10% bound set before measuring can only be
       missed.
     - Serious
     - The bound is set from the measured breakdown and the first rounds, as what the means reach together,
       at least 5% below release 1.1. 10% stays the aim, and the record says with figures that it is out of
       reach.
     - ``runs/r17_power_breakdown.rst``; the logic power goal of ``signoff/pue_power.toml`` and its run.
     - Covered
   * - PR-2
     - An RTL patch that gates a register which the RTL loads on every edge (the pivot's ``a_square``) holds
       where the RTL loads. From a start state with the valid bit low and ``a_square`` unequal to ``a*a``
       the next states differ, so no register-by-register proof can show 1.2 equal to 1.1's RTL.
     - Serious
     - No RTL patch: gates that synthesis infers from RTL enables, a tree built for power, hold repair with
       the kit's delay cells. The registers that would need an RTL enable are listed with their saving for a
       later RTL revision.
     - Equivalence of 1.2's placed (CI) and final netlists with release 1.1's RTL; sign-off's equiv and rtl
       checks on 1.2's synthesized netlist; the list in ``runs/r17_power_breakdown.rst``.
     - Covered
   * - PR-3
     - The floorplan, global placement and scan stitching stages place the pins again from the cell
       placement. 1.2's netlist differs, so the 792 west-edge pins come out in another order and the frozen
       pin and pin order comparison fails in the full run.
     - Serious
     - 1.2 takes every signal pin from release 1.1's final layout through a committed list
       (``flow/power/pins.tsv``, written by ``scripts/pin_list.py``) and sets it FIRM after the floorplan;
       the later stages' pin placement leaves FIRM pins alone.
     - ``make power-pins`` in CI on the placed DEF and on the final DEF in ``make signoff``, with its
       self-test (a pin moved, two swapped, one dropped); sign-off's ``[frozen]`` ports, pins, pin order and
       outline against 1.1's final DEF.
     - Covered
   * - PR-4
     - The 1.1 build applies ``eco/*.patch`` by wildcard, so a 1.2 patch added there would change release
       1.1's sources, and one that sorts first would apply to the unpatched RTL.
     - Medium
     - Nothing is added under ``eco/``.
     - ``make release-defs`` in ``make signoff``: 1.0's and 1.1's final DEFs against run r17's hashes.
     - Covered
   * - PR-5
     - "Byte for byte r17" and "90% of 1.1's in the same run" cannot be checked: no hash of r17's DEFs is
       committed, and a goal bounds only its own configuration's figures.
     - Low
     - Run r17 is a ``make signoff`` on a clean clone of 9ae67b3; its DEF hashes are committed in
       ``runs/r17_final_defs.sha256`` and its power figures in ``runs/r17_power_breakdown.rst``. The power
       bound is a number with its run.
     - ``make release-defs``; the goal's comment.
     - Covered
   * - PR-6
     - Hold repair grows and takes back part of the gain. In run r18, 7,745 hold cells against 5,762 in 1.1,
       809 more on the pass-through input, whose data changes in half the cycles. At global route the 528
       stage-1 flops are clocked later against the mean arrival than at placement, because the branches
       behind the new gates grow less on routed wires than the ungated trunks, and the routing stage adds
       about 2,100 hold buffers at about 1,000 ends (run r21: 3,388 against release 1.0's 1,215).
     - Medium
     - Hold repair in the routing stage may use the kit's delay cells (HB1 to HB4), which give a buffer
       chain's delay in one cell for less input capacitance and switching energy. In the clock tree stage
       they were tried too (run r20) and the router did not converge, so that stage keeps release 1.0's
       cells.
     - Hold cell counts and power of runs r18, r21 and r22 in ``runs/r18_release_1_2.rst``.
     - Covered
   * - PR-7
     - Nothing can fail 1.2 on power: the power check only reports, and neither configuration held a power
       goal, so a build drawing more than 1.1 would pass.
     - Medium
     - A goal on ``power_mw - macro_power_mw`` in ``signoff/pue_power.toml``, at most 95% of release 1.1's.
     - Sign-off's goals check on ``pue_power``.
     - Covered
   * - PR-8
     - The power recovery step recovers nothing: the layout tool's ``repair_timing -recover_power`` took its
       change back in run r18 ("it saved no area, or it cost slack"), and later repair resized 6,813 cells
       up, raising the SLVT share from 6.5% to 13.2%.
     - Low
     - The recovery call is left out of the flow and the record says so. The gain comes from the gates, the
       tree and the delay cells; the SLVT share stays under the specification's 25%.
     - ``runs/r18_release_1_2.rst``; the SLVT check on 1.2's final DEF.
     - Covered
   * - PR-9
     - Pins are 1.1's but the port registers are placed anew, farther from them: the mean ``s_axis_tdata``
       pin to register distance went from 25.7 to 61.8 um and the farthest ``pt_in`` register from 14 to
       77 um, which lengthens the port nets.
     - Low
     - None. A global placement without the first, pin-blind pass was tried and moved the registers little
       (55.8 um mean, worse setup), and timing is met. The cost is about 0.05 mW.
     - Port budgets in sign-off's timing check on 1.2.
     - Accepted
   * - PR-10
     - The change's gate list did not match the trial synthesis (``column_k`` and ``column_set`` keep
       their multiplexers; ``set_value`` takes 18 gates, not 16), and the plan's clocking section still
       described only the lanes' and SRAMs' gates.
     - Low
     - The plan's clocking section lists release 1.2's gates from the synthesis register record
       (``build/pue_power/synth_registers.tsv``).
     - ``doc/plan.rst``, Clocking and resets.
     - Covered
   * - PR-11
     - The review estimated that gating ``pack`` and ``u_bank_xbar.upd_word`` (256 flops that load on about
       60 of 68 cycles) gains nothing, since their gated subtrees cost about what their idle cycles save.
     - Low
     - None: the measurement disagrees. In run r19, with those two groups left out of gating, sequential and
       clock power at the clock tree stage rose by 0.31 mW (placement estimate, workload activity), so they
       stay gated.
     - Run r19 in ``runs/r18_release_1_2.rst``.
     - Covered

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 runs release 1.1's function at 833 ps. Rows SG-1 to SG-6 came from the review of its plan, which
recomputed the stage and port budgets and worked the element update, the slot programs, the mutant bars and
the build rules through by reading. Rows SG-7 to SG-10 came from a second review of the proposed change, given
the specification, the grade's targets, the plan's sections on the pipelines, the slot programs and clocking,
the change and release 1.2 timed at 833 ps (run r26). It worked the tag and set selection, a small pivot, both
resets, scan, hold, the port budgets, the arithmetic, the IR drop and the stage budget through, with small
models of its own for the arithmetic, and ran no layout. Row SG-11 came from the equivalence proof of trial
g03. Severity is as for release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 27 9 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - SG-1
     - The stage limit of about 700 ps of logic at SS is the 1.0 GHz figure. Those stages close at +27.6 to
       +40.7 ps in 1000 ps, so about 240 ps goes to clock to output, setup, skew and derate; the lane's
       ``part_im_high_e3`` to ``m_im_e4`` lands at about -129 ps at 833 ps, release 1.2's worst path at
       about -139 ps.
     - Serious
     - The budget is derived at 833 ps from the measured overhead: 146 to 219 ps on the failing stages, so a
       stage holds at most about 600 ps of routed logic. Detailed routing starts at about +10 ps at global
       route.
     - Run r26 (stage table); the grade's trials g02 and g03 at placement and global route.
     - Covered
   * - SG-2
     - E1 was taken for a light stage. The SRAM's clock to output is 240 ps with the 10% derate, and release
       1.2 clocks the SRAMs 32 ps (mean) to 45 ps after the registers' mean, so logic moved into E1 fails,
       and the raw column capture and ``u_stream_out.slot_data`` share that budget.
     - Serious
     - No logic moves into E1. Time is taken from the operand registers, the result stages and the pivot
       chain's spare cycles. Measured at 833 ps, E1 leaves +258 ps into the update read-data register, +189
       ps into the raw column and +11 ps into the output stream's slots.
     - Run r26 (SRAM outputs); the grade's sign-off slack.
     - Covered
   * - SG-3
     - At two lanes the second half goes from its result register straight to the bank input register.
       Dropping the pack stage to lengthen the lane makes four lanes 8 cycles and two lanes 9.
     - Serious
     - The lane keeps its four register stages and its timing at the ports, so both lane counts keep 8.
     - Latency check at two and four lanes on the grade's RTL.
     - Covered
   * - SG-4
     - Once the lock holds the grade's limits, a clean checkout of the last release fails the lock check in
       every configuration, so a ``make signoff`` of it cannot end with exit 0.
     - Medium
     - The measurement runs on the first commit of the grade, which adds the locked limits and nothing that
       is built.
     - Run r26 on commit 81a87fc.
     - Covered
   * - SG-5
     - The slot programs need exactly 8 cycles of update: at four lanes a 7-cycle update writes the read of
       cycle 24 at cycle 31 and a 9-cycle one the read of cycle 19 at cycle 28, each onto a column k write in
       the single-port write bank. A check of at most 8 passes a 7-cycle version.
     - Low
     - The grade's latency check requires the shortest and the longest update to be 8 cycles.
     - Latency check; seen failing on a copy whose writes come a cycle early (shortest 7, longest 7).
     - Covered
   * - SG-6
     - The mutant bars count only the locked top-level bench at a release, so a better test in a unit bench
       cannot answer a survivor there.
     - Low
     - The grade's mutants run from its first patches. A survivor is answered by the choice of the bench's
       runs, a proof that it changes no output, or a listed miss with its reason, never by a design change.
     - Sign-off's mutants on the grade's RTL.
     - Covered
   * - SG-7
     - With the subtract moved behind the lane's last register, at two lanes the second half would go through
       subtract, saturation and the crossbar's write-data select into the bank input register in one cycle.
       At four lanes that stage (``pack`` to ``u_bank_xbar.bank_wdata``) has +61.6 ps at 833 ps with no logic
       but the select, and the saturation tail alone costs about 140 ps.
     - Medium
     - The lane keeps ``res_y`` as its E5 register, as in release 1.2. E4 holds the quotient and the round-up
       bit, and E5 forms the saturated difference in one add with the rounding as its carry, taking the
       saturated product's cases from the quotient's upper bits.
     - Lane unit bench with vectors that round onto full scale (seen failing without those cases); latency
       check at both lane counts.
     - Covered
   * - SG-8
     - Booth recoding ahead of the lane's E2 register lands in the operand select stage, whose select path has
       no room: ``u_seq.tag_set`` to ``p_e2`` +6.5 ps and to ``c_e2`` -16.9 ps at 833 ps.
     - Medium
     - The column scaler picks each set's coefficient from the word before the set select, through a one-hot
       copy of ``k``, recodes both candidates, holds the pivot row as digits, and then selects digits, so the
       recoding is off the select path. The ``c`` path is left to the layout's repair.
     - Column scaler unit bench (digits checked against ``p``); the grade's sign-off slack.
     - Covered
   * - SG-9
     - A bank role decision made a cycle ahead goes stale: a drain that ends is started again, the loader and
       the engine both take a bank that a drain has just freed, and a one-cycle core reset starts a drain of a
       free bank.
     - Serious, if built
     - Not built. Synthesized at 560 ps the sequencer's searches close in about 500 ps of logic, so its RTL is
       unchanged and no decision moves a cycle.
     - The grade's sign-off slack on ``u_seq``.
     - Covered
   * - SG-10
     - The plan counted the chain's spare cycles from the request cycle, two cycles before the SRAM read.
     - Low
     - The plan and the Interface document state the grade's chain from the read: 25 cycles, complete by slot
       cycle 51, 47 or 55 at four lanes, 20 cycles before the next tone needs it.
     - Latency check (pivot chain 25 at both lane counts).
     - Covered
   * - SG-11
     - The output stream's ring has three entries behind a two-bit head pointer. Its head read indexed the
       ring with the pointer, so the fourth code, which the pointers never reach, read past the ring's end:
       unknown in simulation and any value in a netlist, another in each synthesis. The equivalence checker
       had not settled the grade's final netlist against its RTL after 14 minutes (trial g03, stopped), while
       it proved a placed netlist of the other patches alone in 33 s.
     - Medium
     - The head read selects the last entry for the unused code, so the read has one value everywhere.
     - Equivalence of the grade's placed netlist with its RTL (EQUIVALENT in 22 s in trial g04); output
       stream unit bench; sign-off's bench, coverage and mutants on the grade's RTL.
     - Covered
