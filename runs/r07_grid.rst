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
