r03: clock trees at four lanes
==============================

The first clock trees of the placed design, built with ``make cts`` (``flow/cts.tcl``) on the placement of
r02's flow, and measured with ``make clock-report``. The stage builds the trees of ``clk`` and ``cfg_clk``,
then repairs setup and hold in modes ``func`` and ``shift`` at SS and FF together. Its purpose was to settle
how the SRAM clock pins join the register tree and to see what the tree costs in hold buffers.

First build
-----------

The first script took each SRAM's clock pin off its gated net during the tree, so that the tree builder saw
the SRAM's clock gate as a plain register sink, and hung the pin back on after. It then moved the gate's clock
input one level up the tree where that brought the pin nearer the mean register arrival. The gates were sized
from ``ICGx1`` to ``ICGx4`` and placed beside the macros' clock pins: an ``ICGx1`` drives the 25 fF pin with a
425 ps edge. The SRAM inputs were repaired with 30 ps of hold margin on top of the macro's own 50 ps.

The timing reports showed three faults::

   g_bank[5].u_sram.gate.gate/GCLK (ICGx4_ASAP7_75t_R)    74.58  324.98
   u_passthru.stage_data[495]$_DFF_P_/CLK   slew 108.1 ps   clknet_leaf_10_clk

and hold repair added 9,041 buffers.

- The SRAM clock pins arrived late. Measured again with leaf nets of at most 20 um (below), they came 39 to
  88 ps after the mean register arrival of 266 ps at SS. The gate's own delay (40 to 75 ps, with the slow edge
  of a leaf net) comes after the point that the tree balances, and a gate moved up a level came too early by
  about as much.
- The leaf buffers of the pass-through columns stood up to 30 um outside the columns, because the tree's cells
  join no placement group. One leaf net spanned 28.6 x 45 um, and the clock pins of pass-through stage 1 saw
  100 to 108 ps edges at SS, 82 ps at TT against sign-off's 60 ps.
- Hold repair took 9,041 buffers, 6,600 of them at the SRAM inputs for the 30 ps margin.

Fixes
-----

- The SRAM clock pins stay on their gated nets. With the gate sized and placed at the pin, the tree builder
  treats the pin behind the gate as a sink of the register tree and balances it with the registers, gate
  delay included. No macro tree is built. The SRAM pins then arrive 280 to 296 ps at SS, inside the
  registers' own spread, and the timer's spread of all clock pins fell from 64.4 to 52.8 ps.
- A leaf net may span at most 20 um (``clock_cluster_diameter``), and a clock buffer whose loads all belong to
  one placement group joins that group and moves to the middle of its loads. The worst register clock edge
  fell to 44 ps at TT.
- The SRAM hold margin is 10 ps, given as a larger hold uncertainty at the SRAM clock pins during repair only.
- The trees use LVT buffers from ``BUFx4`` to ``BUFx24``, with clock wires estimated on M5. With the RVT
  buffers that the tree builder picks by itself, the registers' clock arrived at 290 to 370 ps at SS, against
  267 to 333 ps now.

Results
-------

The RTL of the column scaler changed between the first build and the last, which added about 1,800 placed
cells, so the counts compare loosely. Figures are at SS and FF on placement estimates, after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Final
   * - Setup WNS at SS, func (ps)
     - +26.2
     - +27.7
   * - Hold WNS at FF (ps)
     - +5.2
     - +10.0
   * - Hold buffers added
     - 9,041
     - 4,651
   * - Placed cells (no taps or fill)
     - 54,179
     - 51,574
   * - Utilization
     - 0.599
     - 0.583
   * - clk insertion delay at SS, mean (ps)
     - 277
     - 304
   * - clk skew at SS, registers (ps)
     - not measured
     - 22.8
   * - SRAM clock pins from the register mean at SS (ps)
     - +39 to +88
     - -8.9 to +4
   * - Worst register clock edge at TT (ps)
     - 82
     - 44
   * - Port registers from the mean, worst at SS, TT, FF (ps)
     - not measured
     - -16.2, -11.0, -8.2

The port registers furthest from the mean are the pass-through stage 1 registers in the west column, early
by up to 16 ps at SS; sign-off's window is 5% of the period or 30 ps. Of the final hold buffers, most sit on
the pass-through inputs (528 ends, 50 to 70 ps short before repair) and the SRAM write data (411 ends). The
input budgets count from the mean clock arrival with a 0 ps minimum input delay, so each port register needs
its own hold time, the uncertainty and the 5% derate of the reference arrival as wire delay.

Not run here: routing, extraction, sign-off.
