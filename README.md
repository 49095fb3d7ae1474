# pue: precoder update engine

`pue` is the precoder update engine of a 16-line G.fast vectoring processor. When lines go idle, the
precoder for the active lines is the Schur complement of the stored full inverse; the block builds it
with one rank-1 downdate per idle line, four tones at a time, from a 128-bit input stream into a
128-bit output stream. It holds a pivot unit (complex reciprocal by seed table and one Newton-Raphson
step), a column scaler, four update lanes, a sequencer with a six-bank role table, six 256x128 SRAMs,
a register port on its own 200 MHz clock, and a 528-bit pass-through in exactly two register stages.
It is one flat block in ASAP7 at 1.0 GHz. The design is described in `doc/plan.rst`, its ports and
registers in `doc/interface.rst`, the review findings in `doc/design_review.rst`, and what chip
integration receives in `doc/integration.rst`.

![Routed block](runs/r09_final.png)

The routed block of run r09, every cell in the colour of its unit (cell counts from the routed DEF):

| Unit | Colour | Cells |
|---|---|---|
| Lanes | red | 13,667 |
| Column scaler | orange | 12,851 |
| Pivot unit | olive | 5,211 |
| Crossbar and SRAM channels | green | 6,613 |
| Sequencer | purple | 2,854 |
| Pass-through | cyan | 5,148 |
| Streams | brown | 3,881 |
| Register port | pink | 923 |
| Word pack and core reset | lime | 499 |
| Clock tree | black | 396 |
| SRAMs | blue | 6 |

**Release 1.0 (commit 69b5812). Status: signed off.** `make signoff SIGNOFF_OPTIONS=--release` from a
clean checkout of the release commit, run r11, ends in SIGNOFF PASS for `pue` under sign-off's release
bars (29 checks in both modes at every corner, the frozen outline among the goals; frozen, antenna,
rebuilt, levels and faults do not apply), and every own check passes on its netlists. `signoff/pending`
is empty. The figures below were first measured in run r09 (commit eae0327); r11 rebuilt the same
layout, byte for byte in the final DEF, and gave the same figures.

**RTL freeze:** commit 34a4ea3. **Frozen outline:** die 210.384 x 132.300 um (27,833.8 um2), core
208.224 x 130.140 um (27,098.3 um2), derived from the frozen RTL's synthesized area at 53% and 1.6:1
(`doc/plan.rst`, RTL freeze and frozen outline).

## Targets and measured results

Figures from runs r09 (`make signoff`, commit eae0327) and r11 (release commit 69b5812), which agree,
RTL 34a4ea3. Figures marked (estimate) rest on the SRAM's typical-only Liberty, which the constraints
derate by 10% (0.90 early, 1.10 late) at every corner, or on the specification's 5 mW per SRAM.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +37.2 ps, both modes, every corner, extracted | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | hold slack +7.3 ps (FF), both modes | sign-off slack |
| Paths through the SRAMs | as above | setup +224 ps at SS, hold +26 ps at FF (estimate) | own timing query on sign-off's parasitics, `runs/r09_signoff.rst` |
| Configuration clock | 200 MHz, asynchronous, 2.0 ns port delays | met; crossings bounded and listed | sign-off slack and crossings |
| Port budgets | streams 400 ps, pass-through 450 ps in and 500 ps out | met; port registers within 17.7 ps of the mean clock arrival | sign-off slack and clocks |
| Clock tree | sign-off's slew and skew limits | 271 ps insertion at SS, 28.0 ps skew, 47.7 ps clock slew | sign-off clocks |
| Pivot chain | at most 34 cycles | 20 cycles at 2 and 4 lanes | latency check |
| Element update | at most 8 cycles | 8 cycles at 2 and 4 lanes | latency check |
| Pass-through | exactly 2 cycles | 2 cycles | bench figure |
| Tone slot | 272/LANES cycles | 68 cycles at 4 lanes (68 x 4 = 272) | bench workload figure |
| SLVT share | at most 25% of cells | 6.5% of placed cells | routed cell report, SLVT check |
| Fanout after cloning | at most 24 loads on pivot-row, scaled-column and lane-enable registers | at most 7, no register cloned (`doc/cloned_registers.rst`) | fanout check on the final netlist |
| Placed cells | about 50,000 | 52,043 (no taps or fill) | routed cell report |
| Outline | about 1.6:1, 53% starting utilization, frozen at RTL freeze | 1.60:1, 53.0% starting, 58.8% routed, die 27,833.8 um2 | floorplan report, sign-off goals |
| Static IR drop | at most 3% per rail, 5 mW per SRAM | 1.97% on VDD (13.8 mV), 1.89% on VSS (estimate) | sign-off ir |
| Power | (workload) | 65.8 mW on the sustained workload (estimate) | sign-off power |
| Routing | signals on M1 to M7, power on M8 and M9 | routed clean, 0 router violations; DRC and LVS pass | sign-off routing, drc, lvs |
| Scan | full scan, 16 chains | 16 chains (15 core, 1 cfg_clk), all shift correctly | scan shift simulation on the routed netlist |
| Function | bit-exact against the reference model | bench, gate-level simulation, coverage (100% lines and branches), mutants (100% and 90%) pass | sign-off function checks |

Run records are in `runs/`, with one table of every run in `runs/runs.rst`; `runs/signoff.csv` holds
the figures of the last recorded sign-off run.

Closed: every target above. Open, with no sign-off item failing:

- The units other than the SRAMs, the pins and the pass-through are placed where the placer puts them,
  which differs from the plan's first-cut regions. Two trials of the plan's arrangement missed: register
  regions by 672 ps of setup at placement (x1), and whole-unit regions on the slew limit at 74 pins with
  2.63% of IR drop (x2) (`doc/plan.rst`, Floorplan).
- Two mutants survive that are equivalent at the ports (`doc/plan.rst`, Verification).
- The register port's reset rule relies on `clk` being several times faster than `cfg_clk`
  (`doc/interface.rst`, Resets).
- Hold margin is smallest on the pass-through input, +7.3 ps at FF.
- Sign-off's DRC deck covers 62 of the die's 308 windows; no timing of the block inside the chip has
  been run (`doc/integration.rst`, Not run or not checked).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model and schedule tests, the unit benches, the latency check, sign-off's lock, design,
bench, coverage and mutants checks, the flow through placement with the floorplan check, the early
sign-off run on the placed DEF, the equivalence proof of the placed netlist against the RTL, the scan
shift and four-state simulations on the placed netlist, and the SLVT and fanout checks, each own check
with its self-test. The function sign-off, the unit benches and the flow run as three groups side by
side. On a clean checkout it passed 20 of 20 steps in about 7 minutes (commit 8fcaea7).

`make signoff` rebuilds the block from the RTL to GDS, through the ECO stage on the routed database,
and the hand-off views (`make views`: LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC), and runs the
whole sign-off and the own checks; it takes about 7 minutes to the views and 28 more for sign-off. Every
layout stage runs on 8 threads, pinned in the Makefile, so a layout repeats exactly. A release runs
`make signoff SIGNOFF_OPTIONS=--release`, and `signoff run signoff/pue.toml --record --out
build/signoff/record` on the same build then writes its figures to `runs/signoff.csv`. Stage targets:
`make synth`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make gds`,
`make views`, `make picture`, `make picture-routed`, `make clock-report`, `make early`,
`make equivalence`. `build/` holds every generated file; make it a
link to a cache folder if wanted.

Tools needed: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is signed off),
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst` with their
versions, OpenROAD and KLayout (pictures, GDS), Verilator, Python 3 with pytest, and the ASAP7
platform files under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pue_seed_table.sv` is generated by `model/gen_seed_table.py` |
| `sim/` | simulation models of the SRAM macro (plain write) and the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `tests/` | case generator and cases, unit benches, model tests, latency check, scan shift and four-state simulations |
| `model/` | bit-exact reference model and the cycle-level schedule model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout scripts, one a stage |
| `tools/` | tool-specific make include, synthesis script, equivalence job |
| `scripts/` | own checks, CI runner, layout picture |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, design review, integration notes, cloned-register list (generated) |
| `runs/` | run table and records |
