r16 and r17: release 1.1 with the power-up value of the flush loop, one make signoff each
=========================================================================================

Both runs are ``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone with an empty build folder, on
8 threads. Run r16 took commit 2162c54 (the ECO of run r15 with its goals). Run r17 took commit 9ae67b3,
which adds the unit bench's families for the sixteen-cycle reset rules and the documents; it ran on a
fresh machine, because r16's build folder was lost with its machine, and its figures are the ones the
README gives. Each rebuilt release 1.0, signed it off, ran the ECO of release 1.1 on its final database
and signed that off with every own check on the ECO's netlists. r16 took 66 minutes, r17 54.

Both runs gave the same layouts. The final DEF of release 1.0 is byte for byte r11's and r14's, and the
ECO's final DEF is byte for byte r16's in r17 and the one built in r15's second round.

Release 1.0
-----------

``SIGNOFF PASS pue: 28 passed`` in r16 and ``27 passed`` in r17, where lock was not applicable as well
(frozen, antenna, rebuilt, levels, faults and record not applicable; record was written, not compared),
and every own check passed. Setup +37.2 ps, hold +7.3 ps,
IR drop 1.97%, power 65.77 mW (estimate), as in r11.

The ECO
-------

The change list is r15's second round: 83 cells added (72 gates, 9 flops, 2 repair buffers), 91 removed,
none resized or moved, 200 nets routed again by the change list and 308 by sign-off's frozen comparison.

::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 91 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  goals        10 of 10 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 93 (control): build/pue_eco/src/rtl/pue_seq.sv:524: u_seq.col_first inverted
           note: survivor 99 (control): build/pue_eco/src/rtl/pue_colscale.sv:131: 'access_valid &&
           access_first' stuck at 1 as the condition of 'if (access_valid && access_first) begin', in the
           logic of u_colscale.column_set
           note: survivor 100 (control): build/pue_eco/src/rtl/pue_regs.sv:208: u_regs.core_ack stuck at 0
           in '~core_ack', in the logic of u_regs.core_flush_ack
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 733 of 23477 compare points rest on 20000 random cycles
   SIGNOFF PASS pue_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on the ECO's netlists: the four-state check on the RTL and the netlist (24 items,
each control output known after reset, every access completed), the scan shift through all 16 chains
(7,314 flops, chain 15 with 88), the floorplan check, the clock tree report, SLVT 6.5%, fanout (no
register over 24 loads), latency (pivot chain 20, element update 8 cycles) and the equivalence proof of
the ECO's final netlist against the patched RTL (EQUIVALENT). The make target ended with "the sign-off
command and every own check passed, on release 1.0 and on the ECO".

=============================  ==================  ==================  ===========================
Figure                         Release 1.1 (r14)   Release 1.1 (r17)   Goal or limit
=============================  ==================  ==================  ===========================
Setup slack, SS                +37.2 ps            +37.2 ps            0
Hold slack, FF                 +7.3 ps             +7.7 ps             0
Static IR drop, VDD            1.97% (13.76 mV)    1.97% (13.8 mV)     3% (estimate)
Power, sustained workload      65.77 mW            65.78 mW            (estimate)
Placed cells                   52,032              52,035              about 50,000
Cell area                      7,370.5 um2         7,371.4 um2
Registers                      7,312               7,314
Cells added                    78                  83                  at most 83
Cells removed                  89                  91                  at most 91
Cells resized                  0                   0                   0
Cells moved                    0                   0                   0
Nets routed again              295                 308                 at most 308
Four-state check               fails               passes
=============================  ==================  ==================  ===========================

The 733 points that sign-off's rtl check leaves to random cycles are the lanes' partial products. The
equivalence checker proved the ECO's final netlist equal to the patched RTL in the same run, and
sign-off's equiv check proved it equal to the patched synthesis with no point open.

Survivors 93 and 99 are the two engine mutants that the Plan document (Verification) shows equivalent
at the ports, and survivor 100 is the register port's (run r13's record). The patch moved no survivor and
added none. The lock check compares the project's limits with the locked copy kept outside the
checkout. r17's clone had no such copy beside it, so the check was not applicable there (the lines above
are r17's); in r16 it passed, and ``pue_eco`` passed 29 checks.

DRC windows
-----------

Sign-off's DRC runs on a fifth of the die's 308 windows of about 10 um, drawn by seed and weighted
toward the windows that hold most. On r17's 1.1 layout the default draw and the draws of seeds 1 to 20
(``signoff run signoff/pue_eco.toml --only drc --seed N``, each with its own output folder) all passed
(``PASS drc 3 of 3 items passed``, 0 violations), and the release run's draw was the default one again.
Together they covered about 203 of the 308 windows, counted by the centre of the cells in each window's
cut, so the count may be off by a window or two. Of the 105 windows never drawn, 95 lie in the rows over
the SRAM row (above y = 47 um), most of them over the SRAMs, which the GDS holds as empty cells under the
supply straps, and 10 below it. The draws added one or two new windows each by the end. The windows never
drawn are not checked on this layout.

Release bars
------------

``signoff run signoff/pue_eco.toml --release`` on r17's build, from a checkout of the same commit with
r17's ``runs/signoff.csv``, passed with the lock check and the record comparison in it::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS pue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not checked
-----------

- The top-level bench holds both resets for 12 ``clk`` cycles at the start of each run and the
  four-state check for 4 ``cfg_clk`` cycles, shorter than the sixteen cycles of the slower clock that
  the Interface document requires. In the bench's two-state start from zero and in the four-state
  check's reset this is enough, and both pass, but neither tests the rule. The unit bench does, from
  random flop values (family "power-up").
- Resets that overlap for less than the rule while the block is running are only shown to delay the
  first access in the unit bench; nothing is claimed for them.
- No simulation models metastability in the synchronizers. Every crossing is a two-stage synchronizer
  that the crossing check accepts, and the unit bench moves the phase of ``clk`` through a whole cycle.
