r11: the flow's extraction against sign-off's
==============================================

The ECO stage repairs hold and slew on the router's own extraction, while sign-off times its own. We
measured how far apart the two are on release 1.0's routed design, so that a later ECO can repair with
margins that cover the gap. The build is r11's (``/var/cache/pue_r11/pue``), and the sign-off run is
r11's release run on it (``/var/cache/pue_r11/signoff/pue``). Nothing was rebuilt.

``scripts/extraction_difference.tcl`` loads ``final.odb`` with the flow's own session setup (both modes at
SS and FF, as the ECO stage loads them) and reads one parasitics source into the four scenes. It then writes
the worst 1,000 hold endpoints of each clock in every scene (``cfg_clk`` has 200) and the worst 1,000 pins
against the slew limit at SS. ``scripts/extraction_difference.py`` joins the two reports on the worst 200
endpoints or pins of either source and compares sign-off's own reports as well. The two sources were:

- the flow, with ``final.spef`` in every scene. It is byte for byte the ``eco_before.spef`` that the ECO
  stage timed, so its figures are the ECO stage's view.
- sign-off, with ``parasitics/SS.spef`` in the slow scenes and ``parasitics/FF.spef`` in the fast ones.

Each source is timed in a session of its own, because the timer keeps the earlier parasitics of any net
that a later file lacks. The flow source gives hold WNS +20.0 ps at SS and +10.7 ps at FF, the same as ``final.rpt``.

Commands
--------

::

   make extraction-difference BUILD=/var/cache/pue_r11/pue EXTRACTION_RUN=/var/cache/pue_r11/signoff/pue

The target times the two sources one after the other and joins them.

Hold
----

Flow slack minus sign-off slack, in ps, over the worst 200 endpoints of either source. A positive value is
an endpoint that sign-off reads worse. At FF the compared endpoints reach a flow slack of about 17 ps.

.. list-table::
   :header-rows: 1

   * - Scene
     - Endpoints
     - Min
     - Median
     - Max
     - Over 1, 2, 5 ps
     - Largest at
   * - func_slow
     - 214
     - -2.94
     - +0.53
     - +4.16
     - 51, 19, 0
     - ``u_seq.tag_bank[2][1]$_DFF_P_/SI`` (51.99 against 47.83)
   * - func_fast
     - 215
     - -0.84
     - +0.23
     - +2.32
     - 23, 1, 0
     - ``u_colscale.pivot.b_low[6]$_DFF_P_/SI`` (17.43 against 15.10)
   * - shift_slow
     - 224
     - -3.21
     - +0.48
     - +4.16
     - 51, 19, 0
     - as func_slow
   * - shift_fast
     - 215
     - -0.97
     - +0.23
     - +2.32
     - 22, 1, 0
     - as func_fast

The ten largest differences of every scene are all on scan inputs (``SI``).

Slew
----

Sign-off slew minus flow slew at SS, over the worst 200 pins of either source against the 320 ps limit.
Both modes give the same figures.

.. list-table::
   :header-rows: 1

   * - Scene
     - Pins
     - Min
     - Median
     - Max
     - Over 1, 2, 5 ps
   * - func_slow, shift_slow
     - 212
     - -23.16 ps (-7.24%)
     - -9.08 ps (-2.84%)
     - +8.38 ps (+2.62%)
     - 6, 4, 2

Sign-off reads a lower slew on most pins. It reads higher by more than 1 ps on three nets only (six pins),
and by more than 5 ps on one, the net from ``rebuffer1523/Y`` to ``rebuffer1522/A`` (213.36 against
221.73 ps at the load).

Sign-off's own reports
----------------------

Every path of sign-off's ``hold.rpt`` and the row of its ``max_slew.rpt``, in the four scenes, against
the same pin in both of our reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off report
     - Sign-off's SPEF here
     - Flow's SPEF
   * - Hold WNS, func_slow and shift_slow
     - +20.3 ps
     - +20.27 ps
     - +20.02 ps
   * - Hold WNS, func_fast
     - +7.3 ps
     - +9.82 ps
     - +10.68 ps
   * - Hold WNS, shift_fast
     - +7.3 ps
     - +9.86 ps
     - +10.68 ps
   * - Slew, ``u_passthru.out_data[149]$_DFF_P_/D`` at SS
     - 302.83 ps
     - 303.38 ps
     - 309.13 ps

On sign-off's SPEF the script reproduces the 26 report paths that start at a register to within 0.05 ps,
which is the report's own rounding. The slew row is 0.55 ps higher here. The 14 paths that start at an
input port are not reproduced, and read up to 2.56 ps better here, which is why the FF worst slacks differ.
A one-off comparison with the slack of every endpoint in sign-off's timing tables (``sta.tsv`` in each
timing folder) gives the same split over the worst 200 endpoints, -0.15 to +0.10 ps from registers and
+0.04 to +10.24 ps from input ports.

The difference at the ports is not extraction. The constraints give the port delays from the clock
arrival at the register nearest the mean arrival, and that register is chosen when the constraints are
read. Sign-off reads its SPEF first and chooses per corner (``g_lane[0].u_lane.x_e4[19]`` at FF,
``u_regs.request_synchronizer.q`` at SS). The flow's session reads the constraints before any parasitics
and chooses ``u_bank_xbar.bank_wdata[262]`` for all four scenes. On sign-off's SPEF, in a session of the
same setup, ``report_arrival`` gives its early arrival as 154.66 ps against 152.05 ps at FF and 261.38 ps
against 251.13 ps at SS. Hold from a ``clk`` input port thus reads 2.61 ps better at FF and 10.25 ps better
at SS in the flow's session than at sign-off. For ``cfg_clk`` the two choices differ by 0.15 ps. The ECO
stage loads its scenes the same way and sees the same offset.

Over the worst 200 endpoints, the whole gap between the ECO stage's view and sign-off's tables is
at most +2.33 ps at FF on paths from registers and +3.87 ps on paths from ports
(``u_passthru.stage_data[459]$_DFF_P_/D``). At SS it is +4.10 ps from registers and +11.79 ps from ports
(``u_stream_in.beat_data[30]$_DFF_P_/D``).

Cause
-----

Sign-off extracts the design that it rebuilds from ``final.def``, with OpenROAD's extractor and model 0
of the platform's rules, after it sets a resistance on every cut layer that the technology LEF leaves at
zero (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, from
``parasitics/SS.tcl``). Its SS, TT and FF files are one file. The flow's SPEF is the router's own
extraction. Sign-off also times with copies of the kit's sequential Liberty files from which a ``when``
condition has been removed. The register paths agree to 0.15 ps, so that copy moves these figures by no
more than that.

Margins
-------

- Hold margin 5 ps. The largest extraction difference is 4.16 ps at SS and 2.32 ps at FF, and with the
  port offset the whole gap at FF is 3.87 ps. Hold binds at FF (+7.3 ps at sign-off against +20.3 ps at
  SS), and 5 ps covers every one of these with at least 0.8 ps to spare. It is the value that
  ``routed_hold_margin`` already has. It does not cover the SS paths from ``clk`` ports (up to 11.8 ps).
  These have at least +20.3 ps at sign-off, but a change that brings one of them under 12 ps in the
  flow's view must be checked at sign-off.
- Slew margin 3% of the limit. The largest difference is +8.38 ps, 2.62% of the 320 ps limit, and sign-off
  reads lower on nearly every other pin. The flow's ``electrical_margin`` of 5% covers it.

The port offset would be better removed than covered. Reading the constraints again once the routed
parasitics are in would let the ECO stage choose its reference registers on extracted wires, as sign-off
does, although one register would still serve all four scenes where sign-off chooses one per corner. We
did not try this, and ``flow/`` is unchanged.

Checks seen to fail
-------------------

Both scripts were run on bad inputs (kept in ``/var/cache/pue_xdiff/bad``), and each failed with a non-zero
exit:

- the Tcl script with a missing FF SPEF (``cannot read .../missing.spef for scene func_fast``), and with
  a copy of ``FF.spef`` cut after half of its nets (``26885 connected nets have no parasitics in scene
  func_fast``). No report was left in either case.
- the Python script with a copy of the flow report cut at 100,000 bytes (``flow_truncated.rpt:1583:
  unparsed line``), with one cut after 3,000 whole lines (``the report stops before its end line``), with
  the func_fast hold lines taken out (``no hold endpoint in scene func_fast``) and with a missing sign-off
  report.

The timer's own annotation count was found to speak for the first scene only, and it passed the half
SPEF. The script therefore reads the wire capacitance of every net in each scene.

Not checked
-----------

- The script's errors for a scene without hold paths and for an empty slew check were not provoked.
- TT was not compared, nor setup or the capacitance limit.
- Endpoints beyond the worst 200 of either source were not compared.
- The margins come from this one layout. The wires of a later ECO's new cells may differ by other amounts,
  and that ECO's results must still be judged by sign-off.
