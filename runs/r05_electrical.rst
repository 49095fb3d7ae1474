r05: slew limits and port buffers
=================================

Sign-off's timing groups on r04's layout, ``signoff run signoff/pue.toml --only slack,electrical,clocks``,
passed slack and clocks and failed electrical::

   PASS  clocks       16 of 16 items passed, 1320 s
   FAIL  electrical   10 of 13 items passed, 378 s
           fail slew/func/SS: 75 pins over; worst _78651_/A 0.4145 ns (at most 0.32), _50430_/A 0.4066 ns (at most 0.32)
           fail slew/shift/SS: 75 pins over; worst _78651_/A 0.4145 ns (at most 0.32), _50430_/A 0.4066 ns (at most 0.32)
           fail port_buffers: 56 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[0], cfg_addr[1], cfg_addr[2], cfg_addr[3] and 51 more
   PASS  slack        36 of 36 items passed, 378 s

Sign-off read setup slack of +50.9 ps at SS and hold slack of +9.4 ps at FF, against +40.4 and +9.6 ps in
the route stage's own report; its clock figures were 290.7 ps of latency at SS, 30.5 ps of skew, 15.9 ps of
port skew and a clock edge of 44.3 ps at TT, close to ``make clock-report`` on the routed database.

Diagnosis
---------

- The slew misses are long wires over the SRAM row, driven by small cells that repair at placement put in
  the channels' north ends. ``_78651_/A`` is fed by a ``BUFx2`` 95 um away, along the top of the row from
  the first channel to the third. The flow repaired slew only at placement, on estimated wires, which
  under-count the way round the SRAMs' M1 to M4 blockage.
- The register port's inputs and outputs and some stream outputs reach logic straight from the pin. The
  pass-through and most stream inputs passed only because hold repair had put buffers on them.

Attempts
--------

- Buffers on every port (``buffer_ports``, which picked ``BUFx3`` in SLVT) and slew repair at global route
  with a 10% margin: the block routed, in 390 s of detailed routing against 92, and the repair on routed
  wires then added 926 hold buffers.
- The same with ``BUFx2`` in RVT and with 163 ``BUFx4`` on the unbuffered ports alone: the router left 43
  and 36 shorts, all on M6 at the north ends of the second channel, where 237 new buffers for the long wires
  had joined the SRAMs' clock and address pins. Global routing had marked that area as the tightest already
  in r04.
- With no slew repair at global route, the setup repair there reached +15.7 ps and was then taken back
  whole, because it cost hold slack. That left -37.7 ps at SS on the global routes and +8.5 ps after
  routing.

Fixes
-----

- After hold repair at the clock tree, each port whose net still meets logic with no buffer or inverter
  between gets a ``BUFx4`` at its pin: 163 ports, none in the pass-through column.
- Slew and capacitance are repaired on extracted wires after detailed routing, with a 5% margin, together
  with the hold repair there, in rounds of repair and incremental routing until no miss is left (at most
  three). The first round resized 78 cells and added 22 buffers and 56 hold buffers; the second resized 3
  and added 1 buffer and 10 hold buffers; the third found nothing.
- Setup and hold are repaired in one call at global route, so that setup repair is no longer taken back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - Now
   * - Setup WNS, func at SS, extracted (ps)
     - +40.4
     - +22.1
   * - Hold WNS at FF, extracted (ps)
     - +9.6
     - +10.7
   * - Pins over a slew limit, the flow's own count
     - 101
     - 0
   * - Router violations
     - 0
     - 0
   * - Detailed routing, all rounds (s)
     - 96
     - 152
   * - Placed cells after the clock tree, global route, fill
     - 51,574, 52,990, 53,193
     - 51,737, 53,138, 53,227
   * - Utilization
     - 0.591
     - 0.590

Global routing ends with 1,047 tracks over the adjusted capacity on 785 edges, every one with free tracks.
On extracted wires the tree of ``clk`` has 289.7 ps of mean insertion delay at SS, 214.0 at TT and 171.3 at
FF, and 29.4 ps of skew between register arrivals at SS; its port registers lie within 14.9 ps of the mean
and its SRAM clock pins within 6.2 ps. The worst register clock edge is 47.3 ps at TT.

Sign-off's timing groups on this layout, from a copy of ``signoff/pue.toml`` whose files point at the build
of this record, pass::

   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        36 of 36 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 1206 s
   figures: period_ns=1 setup_slack_ns=0.032637 hold_slack_ns=0.010667

Hold slack is +10.7 ps at FF, +17.2 at TT and +26.5 at SS, in both modes. Sign-off's clock figures are
289.6 ps of latency at SS, 27.9 ps of skew, 15.4 ps of port skew (at most 50) and a 44.3 ps clock edge at TT
(at most 60).

A whole sign-off run on the layout of the third attempt above (one round of repair on routed wires, setup
repair at global route taken back) read +20.0 ps of setup and +10.4 ps of hold slack. It failed electrical
on 3 pins at SS, misses of the kind that the second round now mends, and ir, with 7.2% of drop on VDD at the
north end of the first channel; the power grid is not part of this record.

Picture
-------

.. image:: r05_route.png

Placed cells of the routed design, coloured by unit as in r02. Made by ``make picture-routed`` from the final
DEF.

Not run here: the whole sign-off. The setup margin is smaller than r04's, in the column scaler's product
registers (``u_colscale.part_im_high``), whose repair at global route now competes with hold repair in one
call.
