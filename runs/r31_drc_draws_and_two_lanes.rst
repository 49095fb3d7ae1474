Run r31: DRC seed draws of releases 1.3 and 1.2, and release 1.3 laid out at two lanes
=======================================================================================

All on commit e8bfd79, on a new machine, each build in a clean clone of its own with 8 layout threads.

Rebuilds
--------

``make grade-gds`` gave release 1.3's final DEF with sha256
93904e4ed47f6c6f98b16ef8d291b77ce553012e5181f7e77eb7aa880bb0a637, r29's, in about 13 minutes. ``make
power-gds`` gave release 1.2's final DEF with r26's sha256 (``runs/r26_final_defs.sha256``). The draws
below therefore check r29's layouts.

DRC windows
-----------

Sign-off's DRC checks 62 of the die's 308 windows a run, drawn by seed. We ran ``signoff run
signoff/pue_1200mhz.toml --only drc --seed N --out build/signoff/drc_N`` for seeds 1 to 30 and the default
draw, three at a time, about 5 minutes each when run alone. Release 1.2 had the same draws with
``signoff/pue_power.toml``, two or three at a time. Every draw passed::

   PASS  drc          3 of 3 items passed, 310 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others

Windows were counted from the cut that each draw writes (``drc/windowN.gds``): the centre of the median
edges of its layers' bounding boxes, on a grid of 22 by 14 windows. The counting script was a scratch
file and is not committed, so a count may be off by a window or two.

.. list-table::
   :header-rows: 1

   * - Release
     - Draws
     - Windows drawn
     - Wholly over an SRAM (72)
     - Elsewhere (236)
     - Violations
   * - 1.3
     - default and seeds 1 to 30
     - 221
     - 2
     - 219
     - 0
   * - 1.2
     - default and seeds 1 to 30
     - 207
     - 3
     - 204
     - 0

On release 1.3 the default draw and 5, 10, 15, 20 and 25 seeds covered 61, 176, 205, 212, 218 and 221
windows. The draw weights a window by what it holds, so windows over the SRAMs, which hold only the
macro's black box and the supply straps, are almost never drawn, and the last new windows came one at a
time. The 17 windows elsewhere never drawn on release 1.3 lie at the west and east edges (x below 19 um or
above 191 um, where the pins and the pass-through's port buffers stand) and at the top right corner. They
and the windows over the SRAMs are not checked on this layout. On release 1.2 the default draw and 20 seeds
covered 202 windows and 30 seeds 207. Its 32 windows elsewhere never drawn lie at the same edges and in
a sparsely filled area east of the last SRAM's top half (x 153 to 191 um, y 94 to 132 um).

Release 1.3 at two lanes
------------------------

``make grade-gds LANES=2`` took the grade at two lanes from the same commit through the clock tree,
routing, repair and GDS (r30 had stopped it after placement). Sign-off ran on its layout in three partial
runs of ``signoff/pue_1200mhz.toml`` from that clone (``--only slack,electrical,clocks``, ``--only
placement,macros,grid,routing,antenna,drc,lvs,ir`` and ``--only gatesim,power``). Every check in them
passed. The checks that compare the netlist with the RTL (``rtl``, ``equiv``) and the function, coverage
and mutant checks were not run, since the configuration's design file describes the four-lane RTL. The
locked bench's twelve runs on the synthesized and final two-lane netlists passed in the gatesim check,
and the workload run reports ``FIGURE lanes 2`` and ``FIGURE tone_cycles 136.000``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, 833 ps)
     - Two lanes (r31)
     - Four lanes (r29)
   * - Setup slack, SS
     - +27.3 ps
     - +28.5 ps
   * - Hold slack, FF
     - +6.9 ps
     - +9.9 ps
   * - Placed cells
     - 46,117
     - 55,466
   * - Utilization
     - 57.1%
     - 61.7%
   * - SLVT share (flow report)
     - 5.4%
     - 5.8%
   * - Clock insertion at SS, skew
     - 248 ps, 25.2 ps
     - 280 ps, 29.0 ps
   * - Static IR drop (6 mW per SRAM)
     - 2.00% (14.0 mV), estimate
     - 1.82% (12.8 mV), estimate
   * - Workload power
     - 65.9 mW, 41.5 mW of it in the SRAMs (estimate)
     - 78.3 mW (estimate)
   * - Workload time and energy
     - 8,166 ns, 538 nJ
     - 4,083 ns, 320 nJ
   * - Router violations, DRC (default draw), LVS
     - 0, 0, pass
     - 0, 0, pass

.. image:: r31_two_lanes.png

The routed two-lane grade, coloured by unit as in the README (``make grade-picture LANES=2``): two lanes
(red) in the south-west, the column scaler (orange) and pivot unit (olive) in the east, the pass-through
(cyan) at both edges.

The worst setup path at two lanes runs in the column scaler, from ``u_colscale.digit_one[18]`` to
``u_colscale.product[284]``. The worst hold path is the scan input ``scan_in[15]`` into
``u_regs.request_wdata[28]`` at FF, in the register port's chain. At two lanes the same workload takes twice
the cycles, and the SRAMs' power is counted a cycle, so its energy is higher although its power is lower.

Timing views against the netlist
--------------------------------

``make grade-views`` and ``make power-views`` wrote the Liberty views of releases 1.3 and 1.2 on these
layouts, and ``make view-timing`` (new, ``scripts/view_timing.py``) timed each view in a top of its own
against the netlist with the same corner's SPEF, port by port, under one set of port constraints. Release 1.3
took 2 minutes 21 seconds for three corners::

   slow: view slack minus netlist slack (ps); above +1.0 the view is optimistic
     pass-through              in   setup     528      -24.3      -18.3  pt_in_data[437]
     pass-through              out  hold      528       -0.9      +27.4  pt_out_data[142]
     pass-through              out  setup     528     -377.0       +0.7  pt_out_data[202]
     optimistic: pt_out_data[142] hold +27.4 ps
   view_timing: FAIL: 3 port checks are optimistic in the views by more than 1.0 ps

Release 1.2 (``VIEW_BUILD=build/pue_power``) failed on ``pt_out_data[301]``, 1.6 ps optimistic for setup at SS
and 1.2 ps at TT, and showed ``m_axis_tdata[96]`` 399 ps late for setup at SS. At every other output the
views agree with the netlist within about 1 ps, and every input is 3 to 33 ps pessimistic, for setup and
hold alike. In the netlist, ``pt_out_data[142]`` is driven by its flop through a port buffer and an inverter
in 473 ps at SS, as its neighbours are, while the view's late arc gives 849 ps, so the fault lies in the
views. The comparison, by port and corner, is in the integration notes (Timing views against the netlist).
The self-test read the fast view at the slow corner and failed with 1,396 optimistic port checks, as it
must.

For a second opinion, OpenROAD's own timing-model writer was run once by hand on release 1.3's slow corner,
from the final DEF and the same SPEF. Its view matched the netlist at every input within 0.1 ps, but was
optimistic for hold at all but one output, by up to 46 ps, so it was not taken up.

CI
--

``.ci/run`` on a clean clone of ce869ac with an empty HOME, alone on this machine::

   ci: 39 passed, 0 failed, 0 missed of 39 steps in 497 s

Not run
-------

- The two-lane layout had no ``make signoff``, no scan shift, four-state or latency check on its
  netlists and no equivalence proof; its sign-off runs were partial, as above.
- Release 1.0's and the ECO's layouts had no new draws in this run, and their views were not compared
  with their netlists.
- The views' fault on one pin each was not taken further than the comparison; the views stay as written.
