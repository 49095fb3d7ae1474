r02: trial netlist at four lanes
================================

The same flow at ``LANES = 4``: ``make BUILD=build/r02_l4 LANES=4 THREADS=4 place`` at commit 440ac33.

Counts
------

Synthesis gives 40,032 cells, 7,305 registers and 5,839 um2 of standard cells. The outline follows
from the larger area: die 209.8 x 131.8 um, core 207.7 x 129.6 um at 53% starting utilization.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flops (all scan)
     - 7,305
     - 2,666
   * - Combinational
     - 23,393
     - 3,297
   * - Buffers and inverters
     - 14,121
     - 781
   * - Clock gates
     - 10
     - 3
   * - Taps
     - 4,489
     - 131

Placed standard cells without taps: 44,829, against 44,100 derived from r01. Utilization 0.569.
SLVT 8.6% of cells.

Timing and routability
----------------------

Setup WNS +20.1 ps, TNS 0 at SS with ideal clocks. The worst endpoints are the pivot unit's squares
(``u_colscale.pivot.b_square``) and the E3 partial products of lanes 1 and 3, at 900 to 910 ps. Before
repair, at global placement, WNS was -46 ps. Global routing for the estimate has no overflow; M6 is
at 36% and the tightest gcell asks for 131%.

Scan: 15 clk chains of 481 or 482 flops and one cfg_clk chain of 82; no chain ends on a register fed
from the other clock. scan_en has a three-level BUFx4 tree.

Decision
--------

``LANES = 4`` is the design's value from here on: 44,829 placed cells before the clock tree and hold
repair, 5,171 below 50,000 against 12,244 at two lanes. The tone slot is 68 cycles, and the slot
programs at four lanes were checked by the schedule model and by a scratch integration run at both
lane counts before this run.

Not run: clock tree, routing, hold timing, the fast corner, DRC.

Picture
-------

.. image:: r02_place.png

SRAMs in blue, lanes red, column scaler orange, pivot unit olive, crossbar green, sequencer purple,
pass-through cyan, streams brown, register port pink; other cells grey (the flat netlist keeps unit
names on flops only). Made by ``make picture`` from the placed DEF.
