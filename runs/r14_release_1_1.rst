r14: release 1.0 rebuilt and the register-port ECO, one make signoff
=====================================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit 73e720c, with an empty build
folder, on 8 threads. The run rebuilt release 1.0, signed it off, ran the ECO of release 1.1 on its final
database with the reviewed handshake (ER-6 fixed), and signed that off. It started at 06:20 and ended at
07:39.

Release 1.0
-----------

The final DEF is byte for byte r11's. ``SIGNOFF PASS pue: 28 passed`` (frozen, antenna, rebuilt, levels,
faults and record not applicable; record was written, not compared), and every own check passed: the
floorplan check and its self-test, the clock tree report and its self-test, the scan shift through all 16
chains, the four-state check on the RTL and the netlist, SLVT 6.5%, fanout, latency. Setup +37.2 ps, hold
+7.3 ps, IR drop 1.97%, power 65.77 mW (estimate), as in r11.

The ECO
-------

::

   changed register inputs: 171
   nets taken over: 16
   gates added: 69
   flops added: 7
   gates removed: 89
   check: the patched netlist gives all 16199 register inputs and output ports of the new synthesis the
   same values in 16384 random vectors
   summary: 78 added, 89 removed, 0 resized, 0 moved, 194 nets routed again

The ECO's final DEF is byte for byte the one built in the scratch folder of the third round, on which the
goals were set and the extra DRC draws below ran. The layout stage took about three minutes.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 89 changes
           note: clock_tree: frozen.except allows 7 changes
   PASS  goals        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 100 (control): .../pue_regs.sv:190: u_regs.core_ack stuck at 0 in '~core_ack',
           in the logic of u_regs.core_flush_ack
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 733 of 23471 compare points rest on 20000 random cycles
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ==================  ==================  ===========================
Figure                         Release 1.0 (r14)   Release 1.1 (r14)   Goal or limit
=============================  ==================  ==================  ===========================
Setup slack, SS                +37.2 ps            +37.2 ps            0
Hold slack, FF                 +7.3 ps             +7.3 ps             0
Static IR drop                 1.97% (13.76 mV)    1.97% (13.76 mV)    3% (estimate)
Power, sustained workload      65.77 mW            65.77 mW            (estimate)
Placed cells                   52,043              52,032              about 50,000
Registers                      7,305               7,312
Cells added                                        78                  at most 78
Cells removed                                      89                  at most 89
Cells resized                                      0                   0
Cells moved                                        0                   0
Nets routed again                                  295                 at most 295
Bench, RTL simulation          4.1 s, 9 runs       12.7 s, 12 runs     40 s
=============================  ==================  ==================  ===========================

The 733 points that sign-off's rtl check leaves to random cycles are the lanes' partial products. The
equivalence checker proved the ECO's final netlist equal to the patched RTL in the same run (``make
eco-equivalence``: EQUIVALENT, exit 0), and sign-off's equiv check proved it equal to the patched
synthesis with no point open. Survivor 100 is equivalent at the ports (the Plan document, Verification);
the register port's unit bench passes with it applied by hand.

Own checks on the ECO's netlists passed but one: the floorplan check (16 chains traced), the clock tree
report, the scan shift (7,312 flops, chain 15 with 86), SLVT 6.5%, fanout (at most 7 loads), latency
(pivot chain 20, element update 8 cycles at two and four lanes) and the equivalence proof passed. The
four-state check failed:

::

   rtl: FAIL IDENT: the access did not complete within 100 cfg_clk cycles
   rtl: FAIL FIRST_BATCH write completes
   netlist: FAIL cfg_ack unknown at 403 of 415 samples from cfg_clk edge 1 of reset on, first at 66.3 ns
   netlist: FAIL s_axis_tready unknown at 2027 of 2081 samples from clk edge 1 of reset on, first at 55.0 ns
   eco-checks: failed: xprop

Cause. The ER-6 fix lets a register port reset raise the flush only from idle, and hold it or let a drain
finish otherwise. The flush level, the draining flag, the core's flush acknowledge and the two
synchronizers between them form a loop that neither reset now sets to a value, because a reset that
forced the flush would reopen ER-6. From the four-state check's all-unknown start the loop stays unknown,
so no access completes, and in the netlist the unknown write enable spreads to the request registers and
from there to the engine and the ports. In silicon each of these flops powers up at 0 or 1 and the loop
settles within the power-up reset that the Interface document requires, but that is not what the check
shows, so the miss stands in ``signoff/pending``. The fix to come is a power-up definition of the loop
that keeps ER-6 closed, such as forcing the flush only while both resets are seen low together, which the
power-up rule holds long enough for the loop to settle. It was not built in this session.

Release 1.1 is therefore not signed off: sign-off passes for both configurations, and one own check
fails on the ECO.

DRC windows
-----------

Sign-off's DRC runs on a fifth of the die's 308 windows of about 10 um, drawn by seed and weighted toward
the windows that hold most. On the 1.1 layout (its DEF equal to r14's) the default draw of r14 and the
draws of seeds 1 to 7, 101 and 102 (``signoff run signoff/pue_eco.toml --only drc --seed N``, each with
its own output folder) all passed, and together covered 205 of the 308 windows. Of the 103 windows never
drawn, 64 lie in the six rows of windows over the SRAM row, which the GDS holds as empty cells under the
supply straps, and 39 elsewhere, mostly along the east and west columns. They are not checked. Earlier draws of seeds 1 to 9 on the second round's layout, which differs by three gates
beside the register port, also passed and covered 203 windows.
