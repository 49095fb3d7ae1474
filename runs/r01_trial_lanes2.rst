r01: trial netlist at two lanes
===============================

The first layout of the full design, at ``LANES = 2``, run to placement with
``make BUILD=build/r01_l2 LANES=2 THREADS=4 place`` at commit 440ac33. Its purpose was to count the
placed cells, which decide the lane count, and to find the long paths.

Synthesis
---------

34,294 cells, 6,579 registers, 4,966 um2 of standard cells. The plan's estimate was 35,500 cells and
5,000 um2. Every flop maps to DFFHQN, whose only output is inverted, so synthesis adds an inverter
behind a register to keep the stored polarity. In the crossbar synthesized alone this came to 983
inverters for 968 registers, so roughly one cell in five of the block is such an inverter.

Floorplan and placement
-----------------------

The outline came from 13,393 um2 of synthesized cells and SRAMs at 53% and 1.6:1: die 203.4 x 127.7
um, core 201.3 x 125.6 um. After scan swap, stitching and timing repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Flops (all scan)
     - 6,579
     - 2,407
   * - Combinational
     - 19,273
     - 2,674
   * - Buffers and inverters
     - 11,896
     - 640
   * - Clock gates
     - 8
     - 2
   * - Taps
     - 4,238
     - 124

Placed standard cells without taps: 37,756. Utilization 0.565. SLVT 8.6% of cells.

Timing and routability
----------------------

Setup WNS +31.1 ps, TNS 0 at SS with ideal clocks, 5% derates and 30 ps uncertainty. The worst
endpoints are the column scaler's product sums (``u_colscale.part_re_high``) and the lanes' E3
partial products, both about 890 ps of logic. Global routing for the estimate has no overflow on
any layer; M6 carries 36% of its capacity and the tightest gcell asks for 131%.

Decision
--------

The placed count at two lanes is 37,756, 12,244 below the specification's estimate of 50,000. Two
more lanes add 5,738 synthesized cells (the difference of the two syntheses), about 6,320 placed at
this run's ratio of placed to synthesized cells (1.10), which puts four lanes near 44,100. That is nearer
50,000, so the lane count is set to four and the trial repeated there (r02). The clock tree and hold
repair still to come add about 6,000 cells by the plan's count, which moves both counts up alike.

Not run: clock tree, routing, hold timing, the fast corner, DRC.
