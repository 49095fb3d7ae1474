r12: first round of the register-port ECO
==========================================

The first round of the ECO on release 1.0's final database (build of r11, copied to a scratch build
folder), at commit bd5ae50's flow with the netlist patch of its first form. It decided how the patch finds
the changed registers.

The patch then compared the two syntheses by 8,192 random vectors with every input bit at even odds. It
found 149 changed register inputs, copied their cones whole (188 gates, 7 flops) and removed 221 gates of
the old cones. The layout stage placed and routed that in about three minutes with no miss on the flow's
extraction, and the whole sign-off of the ECO configuration ran on the result.

::

   FAIL  frozen       4 of 6 items passed
           fail placement: 221 changes: _47139_ (removed), _47140_ (removed), ...
           fail clock_tree: 7 changes: u_regs.core_flush_ack$_DFF_P_ (added), ...
   FAIL  equiv        5 of 6 items passed
           fail registers: 24 of 7318 registers' next states differ from the synthesised netlist:
           u_regs.req_line_count[0], u_regs.req_lines[0], u_regs.req_lines[10], ...
   FAIL  rtl          5 of 6 items passed
   ERROR record       runs/signoff.csv has no row for pue_eco

Cause
-----

The frozen failures were expected: the configuration had no ``except`` list yet. The equivalence failure
was the patch's. A request register is written when the access is a write, the port is not flushing and
the address decodes to it, an event of about 1 in 2,000 under even odds. Twenty-four registers whose
enables had changed looked unchanged in 8,192 vectors, so their old cones stayed, and each lacked the
flush term. The patch's own check used the same vectors and passed.

Fix
---

Each input word now has its own chance of a 1 (0.5, 0.9, 0.1, 0.75, 0.25, 0.97 or 0.03), over 16,384
vectors. With that the patch finds 171 changed register inputs. The patch also takes over old nets whose
logic is gone, where moving their loads to a new net mends every changed register behind them, and copies
only the cones that are left. The final netlist is proved against the patched RTL by the equivalence
checker (``make eco-equivalence``) before sign-off.

========================  ==============  ==============
Figure                    r12             r13
========================  ==============  ==============
Changed register inputs   149             171
Nets taken over           none            16
Gates added by the patch  188             66
Flops added               7               7
Gates removed             221             89
Cells added (sign-off)    199             75
Nets routed again         740             295
Equivalence               24 registers    proved
========================  ==============  ==============

Not checked in this round: the new handshake tests, which were not yet in the bench.
