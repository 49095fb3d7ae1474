x2: whole units in the plan's regions (trial)
=============================================

The second attempt at the plan's arrangement, after x1 had grouped registers only. In a scratch build
from commit 330cfdd, ``flow/floorplan.tcl`` gave every cell a unit: each register and SRAM takes its unit
from its name, and every other cell the unit whose registers reach it first, breadth first through the
signal nets (clock nets and nets of more than 32 pins left out). The pivot unit and column scaler
(16,366 cells) were grouped into a region east of the SRAM row over the full core height, and the lanes
(12,912 cells) into the south band under the middle and east pairs. The picture showed both units where
the plan puts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (placer's arrangement)
     - x2 (plan's regions)
   * - Setup WNS at placement, ideal clocks
     - +26.9 ps (r08's placement)
     - -106.0 ps (``u_bank_xbar.bank_wdata[263]``)
   * - Setup WNS, route stage, extracted
     - +25.1 ps
     - +24.5 ps
   * - Hold WNS at FF, route stage, extracted
     - +10.7 ps
     - +6.9 ps
   * - Sign-off setup and hold slack
     - +37.2 ps, +7.3 ps
     - +33.6 ps, +7.3 ps
   * - Sign-off slew at SS
     - no pin over
     - 74 pins over, worst 0.444 ns against 0.32 ns
   * - Static IR drop, VDD (estimate)
     - 1.97% (13.8 mV)
     - 2.63% (18.4 mV)
   * - Placed cells
     - 52,043
     - 53,354

Judged with ``make gds`` and ``signoff run --only slack,electrical,clocks,ir``. The worst setup paths at
placement were the crossbar's write data, which now comes from lanes up to 90 um east of the first
channel. The slew misses are on repair buffers of such long nets, which the flow's own extraction put
under the limit, so the ECO stage saw nothing. The lanes packed under the middle and east pairs also
raise the drop there. The arrangement was not taken: the placer's own, with lanes on both sides of the
scaled-column sets, is shorter for the crossbar and the scaled-column buses and meets every limit.
