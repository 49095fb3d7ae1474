r13: second round of the register-port ECO, and the new tests on release 1.0
=============================================================================

The second round ran the ECO of commit bd5ae50 (biased random simulation and net takeover in the patch)
on release 1.0's final database, in a scratch build folder that holds r11's build as ``build/pue``. It
set the ECO's ``except`` list and goals. The whole sign-off of the ECO configuration ran on it with the
bench of release 1.0, before the new tests were in, and the own checks ran after it.

Patch and change list
---------------------

From ``build/pue_eco/patch.rpt`` and ``eco_changes.rpt``:

::

   changed register inputs: 171
   nets taken over: 16
   gates added: 66
   flops added: 7
   pins reconnected: 103
   nets reused from the routed design: 101
   gates removed: 89
   check: the patched netlist gives all 16199 register inputs and output ports of the new synthesis the
   same values in 16384 random vectors
   summary: 75 added, 89 removed, 0 resized, 0 moved, 191 nets routed again

The 75 added cells are the 66 gates and 7 flops of the patch and 2 slew buffers from the repair on the new
logic. The seven flops joined chains 4, 5 and 15 ahead of a register-port flop of their own clock. The new
cells were legalized with every start cell locked, and the repair ran with every start cell held, so no
start cell moved or changed size. The layout stage took about three minutes.

Sign-off of the ECO configuration
---------------------------------

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 89 changes
           note: clock_tree: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 733 of 23471 compare points rest on 20000 random cycles
           (g_lane[0].u_lane.part_im_high_e3[10], ... and 730 more)
   PASS  crossings    5 of 5 items passed
   ERROR record       runs/signoff.csv has no row for pue_eco
   SIGNOFF FAIL pue_eco (not signed off): 29 passed; failed: record

Every other check passed. The record failure only says that the ECO configuration had never been recorded.
The 733 points that the rtl check leaves to random cycles are the lanes' partial products. They are proved
by the equivalence checker, which found the ECO's final netlist equal to the patched RTL (``make
eco-equivalence``, EQUIVALENT, exit 0), and sign-off's equiv check proved the final netlist equal to the
patched synthesis with no point left open.

=============================  ===========================  ==============================
Figure                         Release 1.0 (r11)            ECO, second round
=============================  ===========================  ==============================
Setup slack, SS                +37.2 ps                     +37.2 ps
Hold slack, FF                 +7.3 ps                      +7.7 ps
Static IR drop                 1.97% (13.76 mV)             1.97% (13.76 mV)
Power, sustained workload      65.77 mW (estimate)          65.78 mW (estimate)
Placed cells                   52,043                       52,029
Cell area                      7,370.1 um2                  7,370.3 um2
Cells added, removed           none                         75, 89
Cells resized, moved           none                         0, 0
Nets routed again              none                         295
=============================  ===========================  ==============================

Sign-off counts 295 nets routed again where the layout stage changed the pins of 191: the detailed router
moved the wires of 104 neighbours while it made room. That is 0.5% of the block's nets, and the frozen
placement and clock tree held, so no wire was held by hand. The goals on these figures in
``signoff/pue_eco.toml`` are the second round's values.

The own checks (``make eco-checks``) passed on the ECO's netlists: the floorplan check (utilization 0.588,
16 chains traced), the clock tree report, the scan shift through all 16 chains (7,312 flops, chain 5 now
484 long), the four-state check on the RTL and the netlist, SLVT 6.5%, fanout (no register over 24 loads),
latency (pivot chain 20, element update 8 cycles at two and four lanes) and the equivalence proof.

New tests on release 1.0
------------------------

The register port's unit bench and the top-level bench, as patched by ``eco/register_port_tests.patch``,
were run on release 1.0's register port and on the patched one. Release 1.0 fails at every ratio and
every phase step, and only in the trials that include a register port reset. The patched port passes all.

=======  ======  ====================  =====================
Ratio    Trials  Failed trials, 1.0    Failed trials, 1.1
=======  ======  ====================  =====================
5:1      8,544   264                   0
1:1      5,920   1,008                 0
1:4      9,888   1,373                 0
=======  ======  ====================  =====================

Lines from the 1.0 runs:

::

   ERROR 5:1 phase 0/16, cfg reset sampled 9 cfg_clk edge(s) after the read's first cfg_req edge, 1 cycle(s),
     host drops cfg_req: access 3 (write 0x0c2fc17a to LINES_0): cfg_ack rose 1 cfg_clk edge(s) after the
     core performed the write, before a two-flop crossing
   ERROR 1:1 phase 0/16, cfg reset sampled 4 cfg_clk edge(s) after the read's first cfg_req edge, 2 cycle(s),
     host drops cfg_req: access 2 (write 0x00000121 to BATCH_COUNT) acknowledged, but the write has not taken
     effect
   ERROR 1:4 phase 0/16, cfg reset sampled 14 cfg_clk edge(s) after the read's first cfg_req edge, 3 cycle(s),
     host drops cfg_req: access 2 (write 0x000003a2 to BATCH_COUNT): performed the write at clk edge 4852409,
     before its request could have crossed
   ERROR cfg_handshake 1.000:1.008 ns, trial 15, cfg reset sampled 3 cfg_clk edge(s) after the read's first
     cfg_req edge, 2 cycle(s), host drops cfg_req: access 2 (read of IDENT) returned 00000000, expected 50554504
   BENCH FAIL: 20 errors in test cfg_handshake

The three ``test=cfg_handshake`` runs (5:1, 1:1 and 1:4) end in BENCH FAIL on release 1.0 and BENCH PASS
on the patched port. All twelve bench runs of the ECO configuration take 15.2 s in sign-off's bench check.

Each new check was seen to fail on release 1.0 or on a mutant of the patched port (a lost read, a slow
flush, ``cfg_ack`` not masked in reset, a late ``cfg_ack`` fall, a late access after a core reset, wrong
write data, registers not cleared, an acknowledge with no request, a replayed write). Three checks were
never seen to fail: ``cfg_ack`` high in the first cycle after a register port reset, a register that
turns nonzero at a core reset edge, and at the top level "never acknowledged" and "a phase was never hit".
One mutant survived: a core that answers the flush without waiting for its request and acknowledge to
fall. In this design that condition does not show at the ports, because the request falls at the same
edge that raises the flush.

Not checked here: a loss of an access with no ``cfg_ack`` at 1:4 on release 1.0, which no trial showed with
the four host behaviours of the bench (dropping ``cfg_req``, holding it, raising the next access in the
reset, a long reset). Power-up with short resets is covered by a rule of the Interface document, not by a
test.
