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

![Routed block](runs/r16_final.png)

The routed block of release 1.1 (runs r16 and r17), every cell in the colour of its unit (cell counts from the
routed DEF):

| Unit | Colour | Cells |
|---|---|---|
| Lanes | red | 13,667 |
| Column scaler | orange | 12,851 |
| Pivot unit | olive | 5,209 |
| Crossbar and SRAM channels | green | 6,613 |
| Sequencer | purple | 2,854 |
| Pass-through | cyan | 5,149 |
| Streams | brown | 3,881 |
| Register port | pink | 916 |
| Word pack and core reset | lime | 499 |
| Clock tree | black | 396 |
| SRAMs | blue | 6 |

**Release 1.1 (commit 9ae67b3). Status: signed off.** Release 1.1 is release 1.0 with a register-port
handshake that holds at any ratio of `clk` to `cfg_clk`, made as an ECO on release 1.0's final database
(`doc/interface.rst`, Register port and Resets; `doc/design_review.rst`, Register port ECO). `make
signoff SIGNOFF_OPTIONS=--record` from a clean checkout of commit 9ae67b3, run r17, rebuilt release 1.0
and signed it off (`signoff/pue.toml`: SIGNOFF PASS), then ran the ECO and signed that off
(`signoff/pue_eco.toml`: SIGNOFF PASS, with the frozen comparison against release 1.0's final layout and
the ECO's goals), and every own check passed on both (`runs/r16_release_1_1.rst`). It also wrote both
configurations' figures to `runs/signoff.csv`. Run r16, on commit 2162c54, gave the same layouts and
verdicts, and in it the lock check passed too, which r17's clone could not run. Later commits hold records and documents only, and change nothing that is built.

**Release 1.0 (commit 69b5812)** stays buildable: its RTL, constraints, testbench and layout scripts are
unchanged, `make views` and the stage targets build it into `build/pue`, and `make signoff` signs it off
before the ECO. The ECO's patches (`eco/*.patch`) are applied to a copy of the sources in
`build/pue_eco/src`, and `make eco-views` builds release 1.1's views into `build/pue_eco`.

**RTL freeze:** commit 34a4ea3, with the register-port change of `eco/register_port.patch` for release
1.1. **Frozen outline:** die 210.384 x 132.300 um (27,833.8 um2), core 208.224 x 130.140 um
(27,098.3 um2), derived from the frozen RTL's synthesized area at 53% and 1.6:1 (`doc/plan.rst`, RTL
freeze and frozen outline).

## Targets and measured results

Figures of release 1.1 from run r17 (`make signoff`, commit 9ae67b3), sign-off of the ECO
configuration and the own checks in it, unless the Source column names another run's record. Release 1.0's figures from r11 are in its record. Figures marked (estimate) rest on the
SRAM's typical-only Liberty, which the constraints derate by 10% (0.90 early, 1.10 late) at every corner,
or on the specification's 5 mW per SRAM.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +37.2 ps, both modes, every corner, extracted | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | hold slack +7.7 ps (FF), both modes | sign-off slack |
| Configuration clock | 200 MHz, asynchronous, 2.0 ns port delays | met; crossings bounded and listed, the flush and its acknowledge among them | sign-off slack and crossings |
| Register port | every reset alone, in mid-traffic, and an access in the first cycle after it | every `cfg_ack` belongs to the held access at `clk`:`cfg_clk` of 5:1, 1:1 and 1:4, every phase, also after both resets and from random power-up values; release 1.0 fails the same tests | unit bench and `test=cfg_handshake` (`runs/r13_eco_second_round.rst`, `runs/r15_power_up_flush.rst`) |
| Port budgets | streams 400 ps, pass-through 450 ps in and 500 ps out | met | sign-off slack and clocks |
| Pivot chain | at most 34 cycles | 20 cycles at 2 and 4 lanes | latency check |
| Element update | at most 8 cycles | 8 cycles at 2 and 4 lanes | latency check |
| Pass-through | exactly 2 cycles | 2 cycles | bench figure |
| Tone slot | 272/LANES cycles | 68 cycles at 4 lanes (68 x 4 = 272) | bench workload figure |
| SLVT share | at most 25% of cells | 6.5% of placed cells | SLVT check on the final DEF |
| Fanout after cloning | at most 24 loads on pivot-row, scaled-column and lane-enable registers | at most 7, no register cloned (`doc/cloned_registers.rst`) | fanout check on the final netlist |
| Placed cells | about 50,000 | 52,035 (no taps or fill) | sign-off placement |
| Outline | about 1.6:1, 53% starting utilization, frozen at RTL freeze | 1.60:1, 53.0% starting, 58.8% routed, die 27,833.8 um2 | floorplan check, sign-off goals |
| Static IR drop | at most 3% per rail, 5 mW per SRAM | 1.97% (13.8 mV) (estimate) | sign-off ir |
| Power | (workload) | 65.8 mW on the sustained workload (estimate) | sign-off power |
| Routing | signals on M1 to M7, power on M8 and M9 | routed clean, 0 router violations; DRC and LVS pass | sign-off routing, drc, lvs |
| Scan | full scan, 16 chains | 16 chains (15 core, 1 cfg_clk), 7,314 flops, all shift correctly | scan shift simulation on the routed netlist |
| Function | bit-exact against the reference model | bench (12 runs), gate-level simulation, coverage, mutants pass; final netlist proved equal to the patched RTL | sign-off function checks, equivalence |
| Four-state after reset | no control output unknown after reset | no control output unknown after both resets, and every access completes, on the RTL and the final netlist | four-state check |
| ECO | changes only what the patch needs | 83 cells added, 91 removed, 0 resized, 0 moved, 308 nets routed again, each at its goal; ports, pins, outline, placement and clock tree otherwise as in release 1.0 | sign-off frozen and goals |

Sign-off's rtl check notes that 733 of 23,477 compare points of the ECO's netlist (the lanes'
partial products) rest on 20,000 random cycles and are not proved there. The equivalence checker
proves the ECO's final netlist equal to the patched RTL (`make eco-equivalence`, in `make signoff`),
and sign-off's equiv check proves it equal to the patched synthesis with no point open, so those points
are proved. For release 1.0 the same holds with CI's equivalence job on the placed netlist.

Run records are in `runs/`, with one table of every run in `runs/runs.rst`; `runs/signoff.csv` holds
the figures of the last recorded sign-off run.

Closed: every target above, and the register port's reliance on `clk` being several times faster than
`cfg_clk`, which release 1.0 had. `signoff/pending` is empty. Open:

- The units other than the SRAMs, the pins and the pass-through are placed where the placer puts them,
  which differs from the plan's first-cut regions. Two trials of the plan's arrangement missed: register
  regions by 672 ps of setup at placement (x1), and whole-unit regions on the slew limit at 74 pins with
  2.63% of IR drop (x2) (`doc/plan.rst`, Floorplan).
- Two mutants of the engine survive that are equivalent at the ports (`doc/plan.rst`, Verification). Of
  the register-port test mutants, one survives: a core that answers the flush without waiting for its
  request and acknowledge to fall, which does not show at the ports (`runs/r13_eco_second_round.rst`).
  Sign-off's mutant analysis of the ECO in r17 left these three (survivors 93, 99 and 100).
- Release 1.1 puts two rules on the chip's reset control: both resets held together for sixteen cycles
  of the slower clock at power-up and whenever they are low together, and a register port reset that
  begins within two `clk` and four `cfg_clk` cycles after `rst_n` rises held as long
  (`doc/interface.rst`, Resets). The unit bench shows the port failing with much shorter overlaps, and
  the top-level bench and the four-state check hold both resets for less than the rule at their start,
  where it does no harm (`runs/r16_release_1_1.rst`).
- Hold margin is smallest on the pass-through input, +7.7 ps at FF (+7.3 ps in release 1.0).
- Sign-off's DRC checks a fifth of the die's 308 windows a run. On release 1.1's layout 21 draws
  covered about 203 windows, all clean, and the rest (95 of them over the SRAM row) is unchecked
  (`runs/r16_release_1_1.rst`).
- No timing of the block inside the chip has been run (`doc/integration.rst`, Not run or not checked).

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model and schedule tests, the unit benches, the latency check, sign-off's lock, design,
bench, coverage and mutants checks, the flow through placement with the floorplan check, the early
sign-off run on the placed DEF, the equivalence proof of the placed netlist against the RTL, the scan
shift and four-state simulations on the placed netlist, and the SLVT and fanout checks, each own check
with its self-test. A fourth group applies the ECO's patches and runs sign-off's function checks, the
unit benches and the early sign-off run on the patched sources. The groups run side by side. On a clean
checkout with an empty HOME it passed 25 of 25 steps in 14 minutes (commit 7291226).

`make signoff` rebuilds release 1.0 from the RTL to GDS, through the ECO stage on the routed database,
and its hand-off views (`make views`: LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC), and runs the
whole sign-off and the own checks. It then runs the functional ECO of release 1.1 on that final database
(`make eco-sources`, `eco-synth`, `eco-patch`, `eco-layout`, `eco-finish`, `eco-gds`, `eco-views`) and
signs off the ECO configuration with the own checks on its netlists (`make eco-signoff`, `eco-checks`).
It takes about 55 to 66 minutes (runs r16 and r17). Every layout stage runs on 8 threads, pinned in the Makefile, so a
layout repeats exactly. `SIGNOFF_OPTIONS=--record` writes both configurations' figures to
`runs/signoff.csv`; `SIGNOFF_OPTIONS=--release` applies sign-off's release bars, which refuse
`--record`. Other targets: `make synth`, `make place`, `make cts`, `make route`, `make eco`, `make
finish`, `make gds`, `make picture`, `make picture-routed`, `make clock-report`, `make early`, `make
equivalence`, `make eco-equivalence`, `make eco-frozen` (writes `signoff/pue_eco_frozen.toml` from the
ECO's change list) and `make extraction-difference`. `build/` holds every generated file; make it a link
to a cache folder if wanted.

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
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, locked limits, the ECO's frozen list (generated), pending list |
| `eco/` | the ECO of release 1.1: RTL, constraint and test patches, the netlist patch and layout scripts, the ECO's design file |
| `doc/` | plan, interface, design review, integration notes, cloned-register list (generated) |
| `runs/` | run table and records |
