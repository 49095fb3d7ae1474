r09: sign-off with the ECO stage and the channel supply
=======================================================

``make signoff`` from a fresh clone of commit eae0327 with an empty build folder, at the pinned thread
count of 8. Against r08 it adds the ECO stage on the routed database, the channel supply of the power
grid, the reuse run's new cases and the cloned-register list. The RTL is the frozen 34a4ea3. The flow
took 7 minutes to the views and the sign-off command 28 minutes.

Result
------

::

   SIGNOFF PASS pue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off command and every own check passed

Every own check passed on the run's netlists: the floorplan check and its self-test, the clock report
and its self-test on the routed tree, the scan shift simulation (16 of 16 chains) and the four-state
simulation on ``final.v``, the SLVT share, the fanout check and the latency check.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup slack, worst of both modes and corners
     - +55.7 ps
     - +37.2 ps
   * - Hold slack, worst of both modes and corners
     - +9.8 ps
     - +7.3 ps
   * - Static IR drop, VDD
     - 2.70% (18.9 mV)
     - 1.97% (13.8 mV)
   * - Static IR drop, VSS
     - 2.56% (17.9 mV)
     - 1.89% (13.2 mV)
   * - Power on the workload (estimate)
     - 66.3 mW
     - 65.8 mW
   * - Placed cells
     - 52,618
     - 52,043
   * - SLVT share
     - 9.1%
     - 6.5%
   * - Clock insertion at SS, skew, port registers from the mean
     - 
     - 271 ps, 28.0 ps, 17.7 ps

ECO stage
---------

The stage read the routed database on extracted wires at SS and FF in both modes and found nothing to
mend::

   func_slow   setup +25.1 ps   hold +20.0 ps
   func_fast   setup +295.8 ps  hold +10.7 ps
   shift_fast  hold +10.7 ps
   pins over a limit in some scene: slew 0, capacitance 0, fanout 0
   no change: no setup, hold, slew, capacitance or fanout miss on the routed design's extracted wires

Its repair path was exercised once on a spoiled copy of r08's routed database, with every SLVT cell turned
into its RVT twin: setup went from -486.9 to -236.7 ps with 411 cells resized and 8 added, the nets were
routed again without a router violation, and the stage failed as it must on the misses that remained.

Worst paths
-----------

From sign-off's reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``,
``timing/shift/FF/hold.rpt``). Stages are the cells between the launching and capturing registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
     - Stages
   * - Setup, func, SS
     - ``u_colscale.pivot.x_fraction[0]``
     - ``u_colscale.pivot.t_high_inverted[7]``
     - +37.2 ps
     - 23
   * - Setup, func, SS
     - ``g_lane[3].u_lane.part_im_high_e3[0]``
     - ``g_lane[3].u_lane.m_im_e4[3]``
     - +37.6 ps
     - 24
   * - Setup, func, SS
     - ``u_colscale.pivot.r_re[11]``
     - ``u_colscale.part_im_high[43]``
     - +40.7 ps
     - 26
   * - Hold, func, FF
     - ``pt_in_data[160]``
     - ``u_passthru.stage_data[160]``
     - +7.3 ps
     - 3
   * - Hold, func, FF
     - ``pt_in_data[416]``
     - ``u_passthru.stage_data[416]``
     - +10.0 ps
     - 3
   * - Hold, shift, FF
     - ``pt_in_data[160]``
     - ``u_passthru.stage_data[160]``
     - +7.3 ps
     - 3

The block is limited by its multiplies. The three worst setup paths are the Newton-Raphson step of the
pivot unit, the second multiply stage of a lane and the column scaler's product, each a one-cycle partial
product tree of 16 to 18 bits with 21 to 26 cells at SS. A faster clock would need each of these split
over one more stage. The pivot chain has the room (20 of 34 cycles), but the element update is already
at its limit of 8 cycles, so the lane multiply would need a faster adder structure or a change of the
limit. Hold is limited by the pass-through input: ``pt_in`` has a 0 ps minimum input delay against the
mean clock arrival, and three hold buffers bring it to +7.3 ps at FF. The shift mode's worst hold paths are the same.

Paths through the SRAMs
-----------------------

The SRAM has a typical-only Liberty, which the constraints derate by 10% (0.90 early, 1.10 late), so
these slacks are estimates. They come from our own timing query on sign-off's extracted parasitics and
the functional constraints (``report_checks -through`` the SRAM pins)::

   SS setup from SRAM outputs  u_stream_out.slot_data[1][61]        +224.4 ps
   SS setup to SRAM inputs     g_bank[3].u_sram.macro/wd_in[80]     +537.1 ps
   FF hold to SRAM inputs      g_bank[1].u_sram.macro/wd_in[127]    +26.0 ps
   FF hold from SRAM outputs   u_bank_xbar.upd_word[0]              +212.9 ps

IR drop
-------

With the M7 pair down the first two channels and the M8 pair along the north edge, the channels no
longer hold the worst point. It moved to (159.4, 93.7) um, east of the SRAM row, where lanes 2 and 3
stand. The drop equals trial x1's to the tenth of a millivolt.

Picture
-------

.. image:: r09_final.png

Every cell carries the colour of its unit: SRAMs blue, lanes red, column scaler orange, pivot unit olive,
crossbar green, sequencer purple, pass-through cyan, streams brown, register port pink, word pack and
core reset lime, clock tree black.

Not checked
-----------

The DRC deck ran on 62 of the die's 308 windows, and 36,704 markers in 13 rules that stock blocks break
too were not judged. Power and IR drop take the specification's 5 mW for each SRAM and are estimates.
