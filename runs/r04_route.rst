r04: routing to GDS
===================

The clock tree database of r03's flow taken through global and detailed routing, fill and the GDS merge with
``make gds``, then ``make views``. Routing is on M2 to M7 with M1 for pin access; M8 and M9 carry the
supplies. Its purpose was to see whether the block routes clean at its frozen outline, and how far extracted
timing moves from the estimates that repair worked on.

Global route
------------

Global routing holds back a quarter of each layer's tracks (``routing_adjustment``). It ends with 575 gcell
edges over that adjusted capacity, by 931 tracks in all, and none over the real capacity of its layer.

On the design without repair, M6 carries the most, 54% of its adjusted capacity, with 381 of the excess
tracks, where the pass-through crosses the SRAM row. The tightest area lies at the mouth of the channel
between the second SRAM pair, near the macros' clock and address pins, at 108% of what detailed routing can
fill; 0.8% of the die is above 100%.

Timing on the global routes' parasitics, before and after repair at global route:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before (ps)
     - Hold WNS before (ps)
     - Setup WNS after (ps)
     - Hold WNS after (ps)
   * - func at SS
     - -117.8
     - -16.5
     - +28.9
     - +23.5
   * - func at FF
     - +306.7
     - -19.1
     - +312.9
     - +10.1
   * - shift at FF
     - +7702.5
     - -20.4
     - +7702.5
     - +10.1

The setup misses were seven ends, mended by sizing and 280 fewer buffers. The hold misses at FF were 484
ends, mostly port inputs and SRAM write data, whose clock and data wires the placement estimate had put
shorter. Hold repair at global route added 1,407 buffers.

Detailed route
--------------

The router ends with no violation after 14 passes (6,271 at the first), in 92 s on 4 threads. The check of
antennas finds nothing, as the kit's LEF has no antenna rules.

On extracted wires the hold slack of a few stream inputs fell by up to 15 ps from the global routes'
estimate, because their capture registers' clock wires came out longer than estimated::

   Startpoint: s_axis_tdata[60] (input port clocked by clk)
   Endpoint: u_stream_in.beat_data[60]$_DFF_P_
   Mode: shift   Corner: shift_fast
      -5.11   slack (VIOLATED)

A hold margin of 10 ps in place of 5 at the clock tree and global route did not cure it: other stream inputs
then missed by up to 5.1 ps. The route stage now repairs hold once more on extracted wires, with 5 ps of
margin, and routes the touched nets again. This took 203 buffers and a 4 s incremental route that ends with
no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After detailed route
     - After the hold repair on extracted wires
   * - Setup WNS, func at SS (ps)
     - +40.4
     - +40.4
   * - Hold WNS, func at FF (ps)
     - +7.9
     - +9.6
   * - Hold WNS, shift at FF (ps)
     - +8.1
     - +9.6
   * - Router violations
     - 0
     - 0
   * - Placed cells (no taps or fill)
     - 52,990
     - 53,193

TNS is 0 in every scene. After fill, the standard cells without taps cover 7,444 um2, and utilization with
taps and SRAMs is 0.591 of the 27,098 um2 core. SLVT cells are 11.8% of the cells. On extracted wires the
tree of ``clk`` has a mean insertion delay of 291 ps at SS and 172 ps at FF, 31.6 ps of skew between register
arrivals at SS, and its port registers lie within 16.5 ps of the mean.

From synthesis to the views the flow took 10 minutes on 4 threads: clock tree 125 s, routing 250 s (global
routing 58 s, detailed routing 96 s), fill and outputs 19 s, GDS 10 s, each view 12 to 17 s.

A whole sign-off run on this layout (``build/signoff/pue``, its inputs built by this flow) passed placement,
macros, grid, routing (0 violations, 0 opens, 0 shorts), drc, lvs, slack and clocks. It failed electrical
(see r05) and parasitics, and could not run the checks that read the netlist (equivalence, gate simulation,
crossings, power, IR drop)::

   yosys exited with 1: .../layout/final.v:240334: ERROR: Cannot add cell `\scan_enable_0_0' because a
   signal with the same name was already created at .../layout/final.v:56480.7-56480.22!

The scan enable tree is built at scan stitching with each buffer and its output net under one name, which
Verilog readers refuse. The parasitics check names the same nets first among 546 nets without parasitics,
which points to the same cause; that was not traced further. The SRAM has no layout in the
platform, so its cell in the GDS is empty, as in the platform's own flow.
