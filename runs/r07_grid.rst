r07: supply strap along the core's north edge
=============================================

The fix that r06's current map called for: one more M6 pair along the core's north edge, so that the rows
at the north ends of the SRAM channels and of the west column no longer draw their supply along a single
M5 strap. Built with ``make BUILD=build/ir3 THREADS=6 gds`` at the flow of the commit that adds the strap
(``flow/pdn.tcl``), RTL 34a4ea3, and judged first with ``signoff run --only ir``.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - Rail
     - r06
     - r07
   * - VDD
     - 7.20% (50.4 mV)
     - 2.70% (18.9 mV) at (42.6, 125.6)
   * - VSS
     - 3.56% (24.9 mV)
     - 2.56% (17.9 mV) at (42.6, 124.2)

Both rails are now within the specification's 3%. The worst point is still in the first SRAM channel,
about 6 um below the new strap.

Timing
------

The route stage's own report on extracted wires gives setup WNS +42.9 ps in func at SS and hold WNS
+9.8 ps (shift at FF), with no pin over a slew, capacitance or fanout limit.

Whole sign-off
--------------

The layout was then copied to ``build/pue`` and judged with
``signoff run signoff/pue.toml --record --out build/signoff/pue``::

   SIGNOFF PASS pue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack +55.7 ps and hold slack +9.8 ps over both modes and all corners; clock latency 285 ps at SS,
skew 23.1 ps, port registers within 13.1 ps of the mean arrival, clock slew 50.1 ps; power 66.3 mW on the
sustained workload; IR drop 2.70% on VDD. The routed design has 52,618 placed cells (no taps or fill),
utilization 0.590, SLVT 9.1% of cells. DRC, LVS, routing, gate-level simulation, coverage (100%),
mutants and crossings pass. The scan shift simulation (16 of 16 chains) and the four-state simulation
(24 of 24) pass on the routed netlist ``build/ir3/final.v``. ``runs/signoff.csv`` holds the run's
figures.

.. image:: r07_final.png
