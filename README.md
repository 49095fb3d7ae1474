# pue: precoder update engine

`pue` is the precoder update engine of a 16-line G.fast vectoring processor. When lines go idle, the
precoder for the active lines is the Schur complement of the stored full inverse; the block builds it
with one rank-1 downdate per idle line, four tones at a time, from a 128-bit input stream into a
128-bit output stream. It holds a pivot unit (complex reciprocal by seed table and one Newton-Raphson
step), a column scaler, four update lanes, a sequencer with a six-bank role table, six 256x128 SRAMs,
a register port on its own 200 MHz clock, and a 528-bit pass-through in exactly two register stages.
It is one flat block in ASAP7 at 1.0 GHz. The design is described in `doc/plan.rst`, its ports and
registers in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

![Routed block](runs/r07_final.png)

The routed block (run r07): SRAMs blue, lanes red, column scaler orange, pivot unit olive, crossbar
green, sequencer purple, pass-through cyan, streams brown, register port pink, other cells grey.

**Status: signed off.** The whole sign-off run on the routed GDS of the frozen RTL, run r07 (flow of
commit b07908a, RTL 34a4ea3), ends in SIGNOFF PASS: 28 checks pass in both modes at every corner, and
frozen, antenna, rebuilt, levels, faults and record do not apply. The run before it (r06) failed only on
static IR drop, which the grid change of r07 mended. `signoff/pending` is empty.

**RTL freeze:** commit 34a4ea3. **Frozen outline:** die 210.384 x 132.300 um (27,833.8 um2), core
208.224 x 130.140 um (27,098.3 um2), derived from the frozen RTL's synthesized area at 53% and 1.6:1
(`doc/plan.rst`, RTL freeze and frozen outline).

## Targets and measured results

Figures from the whole sign-off run r07 (flow of commit b07908a, RTL 34a4ea3) unless the row says otherwise; rows marked CI come from the clean-checkout CI run at commit b07908a.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +55.7 ps, all modes and corners, extracted | sign-off slack, r07 |
| Hold | met at SS and FF, 8 ps uncertainty | hold slack +9.8 ps, all modes and corners | sign-off slack, r07 |
| Configuration clock | 200 MHz, asynchronous, 2.0 ns port delays | met; crossings bounded and listed | sign-off slack and crossings, r07 |
| Port budgets | streams 400 ps, pass-through 450 ps in and 500 ps out | met; port registers within 13.1 ps of the mean clock arrival | sign-off slack and clocks, r07 |
| Clock tree | sign-off's slew and skew limits | 285 ps insertion at SS, 23.1 ps skew, 50.1 ps clock slew | sign-off clocks, r07 |
| Pivot chain | at most 34 cycles | 20 cycles at 2 and 4 lanes | latency check, CI at b07908a |
| Element update | at most 8 cycles | 8 cycles at 2 and 4 lanes | latency check, CI at b07908a |
| Pass-through | exactly 2 cycles | 2 cycles | bench figure, r07 |
| Tone slot | 272/LANES cycles | 68 cycles at 4 lanes (68 x 4 = 272) | bench workload figure, r07 |
| SLVT share | at most 25% of cells | 9.1% of placed cells | routed cell report, r07 |
| Fanout after cloning | at most 24 loads on pivot-row, scaled-column and lane-enable registers | at most 7, no register cloned | fanout check, CI at b07908a |
| Placed cells | about 50,000 | 52,618 (no taps or fill) | routed cell report, r07 |
| Outline | about 1.6:1, 53% starting utilization | 1.60:1, 53.0% starting, 59.0% routed | floorplan report, r07 |
| Static IR drop | at most 3% per rail, 5 mW per SRAM | 2.70% on VDD (18.9 mV), 2.56% on VSS | sign-off ir, r07 |
| Power | (workload) | 66.3 mW on the sustained workload | sign-off power, r07 |
| Routing | signals on M1 to M7, power on M8 and M9 | routed clean, 0 router violations; DRC and LVS pass | sign-off routing, drc, lvs, r07 |
| Scan | full scan, 16 chains | 16 chains (15 core, 1 cfg_clk), all shift correctly | scan shift simulation on the routed netlist of r07 (16 of 16), and on the placed netlist in CI |
| Function | bit-exact against the reference model | bench, gate-level simulation, coverage (100% lines and branches), mutants pass | sign-off function checks, r07 |

Run records are in `runs/`; `runs/signoff.csv` holds r07's figures.

Closed: every target above. Open, with no sign-off item failing:

- IR drop has little margin (2.7% against 3%); the worst point is in the first SRAM channel.
- r06 and r07 were built with 6 threads in scratch build folders; `make signoff` at its default of
  4 threads has not been run end to end, so its layout may differ slightly from r07's.
- Three mutants survive that no port-level test can catch (`doc/plan.rst`, Verification).
- The register port's reset rule relies on `clk` being several times faster than `cfg_clk`
  (`doc/interface.rst`, Resets).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model and schedule tests, the unit benches, the latency check, sign-off's lock, design,
bench, coverage and mutants checks, the flow through placement with the floorplan check, the early
sign-off run on the placed DEF, the equivalence proof of the placed netlist against the RTL, the scan
shift and four-state simulations on the placed netlist, and the SLVT and fanout checks, each own check
with its self-test. It takes about 25 minutes.

`make signoff` rebuilds the block from the RTL to GDS and the hand-off views (`make views`: LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC) and runs the whole sign-off and the own checks; it takes
about 15 minutes to GDS and 26 more for sign-off, in up to 36 GB. Stage targets: `make synth`,
`make place`, `make cts`, `make route`, `make finish`, `make gds`, `make picture`, `make picture-routed`,
`make clock-report`, `make early`, `make equivalence`. `build/` holds every generated file; make it a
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
| `doc/` | plan, interface, design review |
| `runs/` | run table and records |
