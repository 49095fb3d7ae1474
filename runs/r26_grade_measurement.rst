Run r26: release 1.2 timed at 833 ps
====================================

Before any change for the 1.2 GHz grade we rebuilt every release from a clean clone and timed release 1.2's
final layout against the grade's constraints. ``make signoff`` ran on a clean clone of commit 81a87fc, which
adds the grade's locked limits and nothing that is built, at the pinned thread count of 8.

Sign-off of the earlier releases
--------------------------------

The run took 126 minutes, beside the grade's first trials on the same machine, and the make target exited
with 0::

   SIGNOFF PASS pue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco-signoff: the sign-off command and every own check passed on the ECO
   SIGNOFF PASS pue_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   power-signoff: the sign-off command and every own check passed on release 1.2
   build/pue/final.def: OK
   build/pue_eco/final.def: OK
   signoff: the sign-off command and every own check passed, on release 1.0, the ECO and release 1.2

Releases 1.0 and 1.1 came out byte for byte as in run r17, and release 1.2's final DEF byte for byte as in
run r24. Its hash is now recorded in ``runs/r26_final_defs.sha256``, and ``make release-defs`` checks all
three.

Release 1.2 at 833 ps
---------------------

Release 1.2's final layout of r26 was timed at SS with the run's sign-off parasitics (``parasitics/SS.spef``) and the grade's ``constraints/pue_1200mhz.sdc``, in OpenROAD with
``scripts/stage_timing.tcl``, and the endpoints were sorted by unit and register stage with
``scripts/stage_slack.py`` (the stage table from the register pairs in ``scripts/stage_pairs.txt``)::

   endpoints 16362, failing 2130, worst -139.4 ps
   tns max -115899.48

.. list-table:: Worst setup slack by the endpoint's unit, SS, 833 ps
   :header-rows: 1

   * - Unit
     - Endpoints
     - Failing
     - Worst (ps)
   * - Pivot unit
     - 701
     - 175
     - -139.4
   * - Lanes
     - 2,660
     - 438
     - -132.6
   * - Column scaler
     - 4,068
     - 1,121
     - -131.5
   * - Output stream
     - 1,088
     - 304
     - -115.0
   * - Sequencer
     - 1,104
     - 82
     - -86.7
   * - Crossbar
     - 1,936
     - 10
     - -24.2
   * - Output ports
     - 1,004
     - 0
     - +30.6
   * - Pass-through
     - 2,112
     - 0
     - +48.5
   * - Input stream
     - 278
     - 0
     - +141.4
   * - Register port
     - 577
     - 0
     - +196.1
   * - SRAM inputs
     - 834
     - 0
     - +278.8

The worst path of each stage, split into its parts. Launch and capture are clock arrivals (capture with the
reconvergence credit), clock-to-output and logic are the launching flop's and the cells' and wires' delays,
and the overhead is the period less the logic and the slack.

.. list-table:: Stages at SS, 833 ps, ps
   :header-rows: 1

   * - Stage (start -> end)
     - Launch
     - Clock to output
     - Logic
     - Capture
     - Setup
     - Slack
     - Cells
     - Overhead
   * - ``u_colscale.pivot.b`` to ``u_colscale.pivot.b_square``
     - 266.6
     - 75.1
     - 815.7
     - 239.5
     - 24.5
     - -139.4
     - 28
     - 156.7
   * - ``u_colscale.pivot.b_square`` to ``u_colscale.pivot.x_fraction``
     - 247.5
     - 98.0
     - 804.3
     - 239.2
     - 26.9
     - -134.5
     - 31
     - 163.2
   * - ``u_colscale.pivot.x_fraction`` to ``u_colscale.pivot.t_high_inverted``
     - 249.9
     - 148.1
     - 753.7
     - 235.9
     - 22.6
     - -135.4
     - 22
     - 214.7
   * - ``u_colscale.pivot.t_high_inverted`` to ``u_colscale.pivot.y1``
     - 250.1
     - 148.7
     - 737.0
     - 232.9
     - 23.1
     - -123.0
     - 21
     - 219.0
   * - ``u_colscale.pivot.y1`` to ``u_colscale.pivot.a_low``
     - 251.2
     - 64.9
     - 802.6
     - 230.5
     - 30.7
     - -116.0
     - 23
     - 146.4
   * - ``u_colscale.pivot.b_low`` to ``u_colscale.pivot.b_scaled``
     - 245.7
     - 84.4
     - 805.3
     - 237.7
     - 24.8
     - -119.4
     - 30
     - 147.1
   * - ``u_colscale.pivot.s`` to ``u_colscale.pivot.r_im``
     - 248.5
     - 86.4
     - 766.7
     - 225.6
     - 20.0
     - -93.2
     - 18
     - 159.5
   * - ``u_colscale.operand`` to ``u_colscale.part_im_low``
     - 249.8
     - 97.2
     - 795.2
     - 237.7
     - 30.0
     - -131.5
     - 21
     - 169.3
   * - ``u_colscale.part_im_high`` to ``u_colscale.set_value``
     - 247.2
     - 100.7
     - 706.7
     - 225.9
     - 48.5
     - -74.2
     - 28
     - 200.5
   * - ``g_lane[*].u_lane.c_e2`` to ``g_lane[*].u_lane.part_im_low_e3``
     - 262.1
     - 91.0
     - 804.6
     - 252.4
     - 30.4
     - -132.6
     - 21
     - 161.0
   * - ``g_lane[*].u_lane.part_im_low_e3`` to ``g_lane[*].u_lane.m_im_e4``
     - 256.0
     - 106.3
     - 777.3
     - 248.2
     - 30.2
     - -118.5
     - 30
     - 174.2
   * - ``g_lane[*].u_lane.m_im_e4`` to ``g_lane[*].u_lane.res_y``
     - 260.7
     - 100.4
     - 728.2
     - 252.2
     - 34.4
     - -68.4
     - 21
     - 173.2
   * - ``g_lane[*].u_lane.res_y`` to ``pack``
     - 254.1
     - 129.9
     - 116.6
     - 230.0
     - 35.4
     - +497.0
     - 3
     - 219.4
   * - ``pack`` to ``u_bank_xbar.bank_wdata``
     - 258.9
     - 114.5
     - 567.1
     - 237.7
     - 38.6
     - +61.6
     - 6
     - 204.3
   * - ``u_bank_xbar.upd_word`` to ``g_lane[*].u_lane.p_e2``
     - 262.1
     - 164.7
     - 344.5
     - 228.0
     - 26.1
     - +233.6
     - 3
     - 254.9
   * - ``u_bank_xbar.upd_word`` to ``g_lane[*].u_lane.x_e2``
     - 261.6
     - 146.3
     - 120.9
     - 225.8
     - 59.5
     - +440.5
     - 1
     - 271.6
   * - ``u_seq.role`` to ``u_seq.drain_bank``
     - 254.8
     - 73.8
     - 789.9
     - 254.6
     - 25.8
     - -86.6
     - 24
     - 129.7

Across the stages that fail, the overhead is 146 to 219 ps, 165 ps on average: about 100 ps of clock to output
(75 to 149 ps with the flop's load), 20 to 35 ps of setup, the 30 ps of uncertainty and 10 to 30 ps of skew.
So a stage of the grade may hold about 630 ps of routed logic at SS; we plan each at 600 ps or less. At
1.0 GHz the same stages held 700 to 815 ps, so each limiting stage must lose 150 to 215 ps. Three stages
have time to give: the lanes' operand select (``u_bank_xbar.upd_word`` to ``p_e2``, +233.6 ps), the result
into the pack register (+497.0 ps) and the SRAM inputs (+278.8 ps). The pack register into the crossbar's
bank input register has +61.6 ps only, nearly all of it wire across the SRAM row, and the select that leads
into the operand registers (``u_seq.tag_set`` to ``c_e2``, -16.9 ps, and to ``p_e2``, +6.5 ps) has none.

Synthesis at 1.0 GHz chose ripple-carry adders where they met 1 ns: the lanes' subtract (``m_im_e4`` to
``res_y``, -68.4 ps) is a chain of 16 ``FAx1`` cells. Those stages are set by the synthesis clock, not by
their depth.

SRAM outputs and clock pins
---------------------------

The worst path from the SRAMs' read data to each of their consumers, at SS and 833 ps:

.. list-table::
   :header-rows: 1

   * - Consumer
     - SRAM clock arrival (ps)
     - Capture arrival (ps)
     - Slack (ps)
   * - ``u_bank_xbar.upd_word`` (update read data, E1)
     - 303.4
     - 223.4
     - +258.2
   * - ``u_colscale.raw`` (raw column, E1)
     - 304.3
     - 216.7
     - +188.7
   * - ``u_stream_out.slot_data`` (write-back)
     - 304.3
     - 216.4
     - +11.2

The SRAMs' clock-to-output is 218 ps, 240 ps with the 10% derate. The clock report of release 1.2
(``build/pue_power/clock.rpt`` of r24 and r26, the same layout) puts the SRAM clock pins at a mean of 267.0 ps at SS against 235.3 ps for the
registers, the latest (bank 2) 45.1 ps after the registers' mean. The read side into the output stream thus
has 11 ps, and the write side into the SRAM inputs 279 ps: the grade brings the SRAM clock pins to the
registers' mean or before it.
