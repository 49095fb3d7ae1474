r15: a power-up value for the register port's flush loop
=========================================================

Run r14 signed off both configurations, but the four-state check failed on the ECO. The fix and two ECO
rounds on r11's database (the development build, 4 threads) are recorded here. Both rounds started from
the committed release 1.0 database and redid synthesis, the patch, the layout change, finishing and GDS.

Cause and fix
-------------

The ER-6 fix lets a register port reset raise the flush only from idle. The flush, the draining flag, the
core's flush acknowledge and the two synchronizers between them therefore form a loop that no reset sets,
and from the four-state check's all-unknown start no access completes (r14). A reset that forces the flush
at any time reopens ER-6, because a flush raised in the drain of an earlier one can be ended by that one's
late answer.

The port now brings the registered core reset into ``cfg_clk`` through its own synchronizer. While it sees
both resets it raises the flush and drops the drain whatever their state. The Interface document requires
the two resets, whenever they are low together, to stay so for ten cycles of the slower clock. In that
time any drain under way finishes or is overtaken by the raised flush, and the core's answer settles on
it, so the value the port sees when either reset ends is the answer to the raised flush. The rule is
written in the Interface document (Resets), the integration notes and the Plan document (Clocking and
resets), with a constraint pair for the new crossing in both modes and the core reset added to the ECO's
crossing list.

First round: a START decode taken for the CLEAR one
---------------------------------------------------

The patch of the first round passed its own check (all 16,203 register inputs equal to the new synthesis
in 16,384 biased vectors) and the four-state check, but sign-off's equivalence check and the equivalence
proof refused it:

::

   FAIL  equiv        5 of 6 items passed, 276 s
           fail registers: 1 of 7320 registers' next states differ from the synthesised netlist: u_regs.start

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The patch had taken over the net that feeds both the START and the CLEAR flop with a copy of the new
synthesis's CLEAR decode, so START fired only with both bits written. The two decodes matched in every
biased vector because none set START's conditions with the CLEAR bit low. Every net that the patch reuses
for its words, every take-over and every register input behind the patch is now compared again on every
combination of its cone's inputs (20 inputs at most) or, for a wider cone, on 262,144 fresh vectors, and
a take-over that fails is refused. ``eco/patch_self_test.py`` builds the patch with that comparison off
and checks it with the comparison on:

::

   self test PASS: the check refuses the patch built on words alone: the patched netlist differs from the
   new synthesis at 1 pins, compared exactly: ['u_regs.start$_DFF_P_/D']

Second round
------------

::

   changed register inputs: 175
   nets taken over: 17
   gates added: 72
   flops added: 9
   gates removed: 91
   exact: 168 register inputs and ports behind the patch equal those of the new synthesis; 388 comparisons
   on every input combination, 8 on 262144 fresh vectors
   summary: 83 added, 91 removed, 0 resized, 0 moved, 200 nets routed again

The take-over of the shared net is refused, and START's input is taken over on its own. The two new flops are the core reset
synchronizer's stages, spliced into chain 15 ahead of the port's registered reset. The goals were set from
this round (``signoff run signoff/pue_eco.toml --only frozen``: 83 added, 91 removed, 0 resized, 0 moved,
308 nets routed again, the 108 beyond the change list being neighbours that the detailed router moved).

=============================  ==================  ==================
Figure                         r14                 r15, second round
=============================  ==================  ==================
Cells added                    78                  83
Cells removed                  89                  91
Nets routed again              295                 308
Setup WNS, SS (flow)           +25.1 ps            +25.1 ps
Hold WNS, FF (flow)            +10.7 ps            +10.2 ps
Placed cells                   52,032              52,035
Four-state check, netlist      failed              passed (24 of 24)
Equivalence proof              EQUIVALENT          EQUIVALENT
=============================  ==================  ==================

On the second round's build every own check passed (``make eco-checks``): floorplan, clock tree report,
scan shift through all 16 chains, the four-state check on the RTL and the netlist, SLVT 6.5%, fanout,
latency (pivot chain 20, element update 8) and the equivalence proof. Sign-off's equiv check passed, and
its lock, design, bench, coverage and mutants checks passed on the patched sources with the survivors of
r14 (93, 99 and 100, explained in the Plan document). Its crossing check passed on the first round's
layout, whose crossings are the same. The register port's unit bench passed its existing families on the
patched RTL (5:1 9,696 trials, 1:1 7,072, 1:4 11,040, none failed). The whole sign-off of both
configurations is run r16.
