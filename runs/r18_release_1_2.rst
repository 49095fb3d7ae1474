Runs r18 to r24: release 1.2
============================

Release 1.2 is release 1.1's RTL built again for lower logic power. Its netlist must stay provably equal to
release 1.1's RTL, so its means are clock gates that synthesis infers from the RTL's load conditions, a clock
tree built for power, and recovery in the repair steps. Every round was built in ``build/pue_power`` or a
scratch copy of it, with the flow pinned to 8 threads, and judged by ``make power-estimate``: the locked
workload simulated on that stage's netlist, and the layout tool's power report at TT on its activity. On
release 1.1's final layout that report gives 27.193 mW of logic power with sign-off's parasitics against
sign-off's 27.186 mW, 27.644 mW with the flow's own extraction (1.7% high) and 26.731 mW with placement
estimates. Logic power is ``power_mw - macro_power_mw``; the SRAMs' figures are estimates, as everywhere.

Rounds
------

- r18, clock gates. Synthesis gates every set of 16 to 64 registers that shares an RTL load condition: 35
  gates over 2,013 flops, none behind a wrapper's gate (``doc/plan.rst``, Clocking and resets). At the clock
  tree stage the estimate fell from release 1.0's 26.50 mW to 24.15 mW. The layout tool's power recovery
  (``repair_timing -recover_power``) was tried after the tree and took its whole change back ("it saved no
  area, or it cost slack"), so it was left out of the flow. Routed, the estimate was 26.27 mW on the flow's
  extraction, 5.0% under release 1.1's 27.644 mW on the same extraction: the routing stage added much more
  than in release 1.0 (see r21).
- r19, trials at the clock tree stage. With ``pack`` and ``u_bank_xbar.upd_word`` left ungated and the kit's
  delay cells in the stage's hold repair, the estimate was 24.33 mW against r18's 24.15 mW: sequential and
  clock power rose by 0.31 mW, against the review's estimate that those two groups' gates gain nothing
  (PR-11), and the delay cells took 0.13 mW off the combinational power. The groups stay gated. On that
  round's placement, leaf
  clusters of 30 um in place of 20 um took the tree from 3.45 to 3.20 mW and its latency from 295-315 ps to
  253-277 ps; 40 um saved 0.22 mW more but gave 284-298 ps and 85 ps of slew at a register against the tree's
  70 ps aim, so 30 um was kept.
- r20, gates with both changes of r19. Global routing left an overflow of 6,280 (release 1.0: 806), over the
  first SRAM pair and along the north edge, and the detailed router swung between 78 and 473 violations
  after 15 minutes, so the run was stopped. In its clock tree database 189 cells of pass-through input
  chains, their first buffers among them, stood in the first SRAM channel at x = 34 to 36 um, and their nets
  crossed the first SRAM to reach the west column. Without delay cells in the clock tree stage (r21) none
  stood there.
- r21, gates and the 30 um tree. It routed clean in 193 s, and the whole sign-off of ``pue_power`` passed but
  for two checks: ``record`` (no row yet) and ``electrical``, where one net of the scan_en tree read 0.3231 ns
  of slew against 0.32 ns (``scan_enable_1_15_buffer/A``, at SS in both modes). Logic power was 25.963 mW,
  4.5% under release 1.1. The routing stage inserted 3,388 hold buffers against release 1.0's 1,215. At
  global route the 528 stage-1 pass-through flops were clocked 16 ps later against the mean arrival than at
  placement, where release 1.0's were 4 ps earlier: the branches behind the gates grow less on routed wires
  than the ungated trunks, which lowers the mean that the port budgets count from. The worst hold before
  repair at global route was -24.4 ps at ``u_passthru.stage_data``, -25.9 ps at ``u_stream_in.beat_data``.
- r22, delay cells in the routing stage's hold repair, and stronger drivers in the scan_en tree (the stitch
  stage takes every tree buffer that drives other tree buffers to BUFx8: 34 cells). With delay cells in every
  hold repair of the stage, one slew miss stayed after three rounds on extracted wires and after five: a
  BUFx24 at the first channel driving 49 fF into the north end of the second channel, 408 ps at its load,
  which the ECO stage then refused. With delay cells in the repair on global routes alone, the router
  finished clean and the estimate was 25.30 mW; without any, 25.88 mW. The repair on global routes also
  sizes earlier hold buffers to delay cells: of 3,322 in the layout, 824 sit on pass-through input chains.
- r23, the configuration of r22's second variant, built by ``make power-finish``. Flow estimate 25.298 mW on
  its final extraction. Sign-off's slack and electrical checks: setup +27.6 ps, hold +5.6 ps, no slew miss.
  Early sign-off on the placed DEF passed, and every own check on its netlists passed: floorplan, pins
  against release 1.1's list, clock report, scan shift (16 chains), four-state (24 checks), SLVT, fanout,
  latency (20 and 8 cycles at two and four lanes), and equivalence of the final netlist with release 1.1's
  RTL (EQUIVALENT, with the gates taken as enables).
- r24, ``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit 41ce1fd (92 minutes). Release
  1.0: SIGNOFF PASS (28 passed); the ECO of release 1.1: SIGNOFF PASS (29 passed); release 1.2: SIGNOFF PASS
  (29 passed, its eight goals among them, the frozen ports, pins, pin order and outline against release
  1.1's final DEF of the same run among them); every own check passed on each. 1.2's final DEF is byte for
  byte r23's. The run's last step, ``make release-defs``, stopped with "No rule to make target
  '/final.def'": its rule stood before the ECO's variables, which its prerequisites name. Its command,
  ``sha256sum --check runs/r17_final_defs.sha256``, run by hand on r24's build, found both of release 1.0's
  and release 1.1's final DEFs equal to run r17's. The rule was moved in commit f7d7aaa, and ``make
  release-defs`` with it on r24's build rebuilt nothing and passed. A second ``make signoff`` from a clean
  clone of f7d7aaa was stopped after release 1.0's sign-off (SIGNOFF PASS), for lack of time.

Release 1.1 against release 1.2
-------------------------------

Sign-off figures of run r24 on the workload (``test=workload``, 4,896 ns, TT, mode func), release 1.1 from
``pue_eco`` and release 1.2 from ``pue_power`` of the same run. The units are the layout picture's, summed by
``scripts/power_breakdown.py`` from the instance power. Power figures are estimates: they rest on the SRAM's
typical-only model.

===========================================  ==================  ==================  ===========
figure (run r24)                             release 1.1         release 1.2         change
===========================================  ==================  ==================  ===========
logic power, ``power_mw - macro_power_mw``   27.186 mW           24.814 mW           -8.7%
total power                                  65.776 mW           63.389 mW           -2.387 mW
internal, switching, leakage                 22.007, 12.953,     19.924, 12.647,     -2.083,
                                             0.815 mW            0.818 mW            -0.306 mW
clock, sequential, combinational groups      3.694, 11.533,      3.062, 9.748,       -0.632,
                                             11.959 mW           12.004 mW           -1.785 mW
lanes                                        7.326 mW            7.091 mW            -0.235 mW
pass-through                                 6.968 mW            7.131 mW            +0.163 mW
clock tree                                   3.694 mW            3.062 mW            -0.632 mW
column scaler                                3.223 mW            1.645 mW            -1.578 mW
crossbar                                     2.423 mW            2.742 mW            +0.319 mW
streams                                      1.466 mW            1.282 mW            -0.184 mW
sequencer                                    0.756 mW            0.724 mW            -0.032 mW
top level (word pack, core reset)            0.633 mW            0.473 mW            -0.160 mW
pivot unit                                   0.521 mW            0.491 mW            -0.030 mW
register port                                0.175 mW            0.175 mW            0
setup slack at SS, both modes                +37.2 ps            +27.6 ps
hold slack at FF, both modes                 +7.7 ps             +5.6 ps
static IR drop, VDD                          1.97% (13.8 mV)     2.03% (14.2 mV)
placed cells (no taps or fill)               52,035              49,437              -2,598
standard-cell area                           7,371.4 um2         7,108.4 um2         -263.0 um2
flops behind a clock gate                    1,316               3,201
flops clocked on every edge                  5,998               4,113
clock gates                                  10                  45
clock buffers                                386                 419
hold cells (delay cells among them)          5,762 (0)           6,792 (3,322)
SLVT share                                   6.5%                7.0%
clk insertion delay, mean, SS, TT, FF        271, 203, 164 ps    237, 179, 146 ps
clk skew, sign-off's figure                  28.0 ps             29.2 ps
port registers from the mean, worst          17.6 ps             14.2 ps
clock slew at register pins, worst           47.7 ps             43.6 ps
===========================================  ==================  ==================  ===========

The gates took 1.578 mW off the column scaler, whose scaled-column sets and raw column words now stop
between loads, and the tree's leaf clusters and its gated branches 0.632 mW off the clock tree. The
crossbar rose by 0.319 mW: its bank input registers are ungated and its SRAM inputs carry more hold cells,
and the pass-through by 0.163 mW, on longer port nets and hold cells. The own clock report
(``make power-checks``) puts the SRAM clock pins 45 ps after the registers' mean at SS (release 1.1: 8 ps
after), which widens its register skew to 57 ps against 29 ps in release 1.1. Hold into the SRAMs is met;
the figure is recorded and not bounded.

What the review asked and what stays open
------------------------------------------

The gates, the tree and the delay cells together reach 8 to 9% of release 1.1's logic power by the estimate,
short of the aim of 10%: that is more than all the power of the flops that can be gated (2.55 mW in r17). The
logic power goal of ``signoff/pue_power.toml`` is 25.30 mW, r23's figure on the flow's extraction, which
reads about 1.7% above sign-off's. The registers that hold in most cycles but have no RTL enable, and what
gating them would save, are listed in ``r17_power_breakdown.rst`` for a later RTL revision.

The port registers of the new placement stand farther from release 1.1's pins than release 1.0's did (review
PR-9): the mean distance from an ``s_axis_tdata`` pin to its register is 61.8 um against 25.7 um. A global
placement without its first, pin-blind pass was tried on r18's netlist and gave 55.8 um and -6.3 ps of setup
at placement, so it was not kept. Timing is met; the cost is longer port nets and some of r21's hold buffers.
