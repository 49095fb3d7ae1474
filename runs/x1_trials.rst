x1: unit regions and channel supply (trials)
============================================

Two trials in a scratch build folder, from the synthesized netlist of r08, each judged at the stage
that shows its effect.

Unit regions
------------

The plan puts the pivot unit and column scaler east of the SRAM row and the lanes in the south band
under the middle and east pairs, while the placer, left free, put lanes 2 and 3 east of the row and the
column scaler in the south band. We added placement regions to ``flow/floorplan.tcl`` for the registers
of ``u_colscale`` (east of the row, full height) and of the lanes (south band under the middle and east
pairs). Only registers keep their unit's name after synthesis, so the logic between them stayed free.

At placement (``make place``)::

   worst slack max -672.5
   tns max -25058.3
   u_colscale.pivot.t_high_inverted[11]$_DFF_P_/D  -672.52 (VIOLATED)

against +26.9 ps for r08's placement. The picture showed the grouped registers packed against the
regions' edges and the pivot unit's Newton-Raphson logic spread away from them, with 3,500 more
buffers. The regions were taken out and the placer's arrangement kept (``doc/plan.rst``, Floorplan).

Channel supply
--------------

The grid change of ``runs/r08_clean_signoff.rst`` (an M7 pair down channels 1 and 2, an M8 pair along
the north edge), built to GDS with ``make gds`` and judged with ``signoff run --only ir``::

   VDD  Worstcase IR drop: 1.38e-02 V   Percentage drop  : 1.97 %
   VSS  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.89 %

The route stage's own report on extracted wires gave setup WNS +25.1 ps in func at SS and hold WNS
+10.0 ps, with no pin over a limit.
