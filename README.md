# pue: precoder update engine

`pue` is the precoder update engine of a 16-line G.fast vectoring processor. When lines go idle, the
precoder for the active lines is the Schur complement of the stored full inverse; the block builds it
with one rank-1 downdate per idle line, four tones at a time, from a 128-bit input stream into a
128-bit output stream. It holds a pivot unit (complex reciprocal by seed table and one Newton-Raphson
step), a column scaler, four update lanes, a sequencer with a six-bank role table, six 256x128 SRAMs,
a register port on its own 200 MHz clock, and a 528-bit pass-through in exactly two register stages.
It is one flat block in ASAP7 at 1.0 GHz, and at 1.2 GHz in release 1.3, its speed grade. The design is described in `doc/plan.rst`, its ports and
registers in `doc/interface.rst`, the review findings in `doc/design_review.rst`, and what chip
integration receives in `doc/integration.rst`.

![Routed block, release 1.3](runs/r32_final.png)

The routed block of release 1.3 (run r32), every cell in the colour of its unit (cell counts from the
routed DEF):

| Unit | Colour | Cells |
|---|---|---|
| Lanes | red | 16,901 |
| Column scaler | orange | 13,016 |
| Pivot unit | olive | 5,649 |
| Crossbar and SRAM channels | green | 6,712 |
| Sequencer | purple | 2,982 |
| Pass-through | cyan | 6,067 |
| Streams | brown | 2,944 |
| Register port | pink | 977 |
| Word pack and core reset | lime | 431 |
| Clock tree and clock gates | black | 601 |
| SRAMs | blue | 6 |

**Every release is built from commit 2be84f9 (run r32). Status: SIGNOFF PASS at every level on one build, with every own check passing, but not yet in one `make signoff` that ends with exit 0.** Run r32 laid out all four
releases again, because the sequencer's status update changed: a CLEAR that the core performs in the
cycle of a small-pivot count restarts SMALL_COUNT at 1 and records that case as SMALL_FIRST, as the
Interface document requires (`doc/interface.rst`, Where requests meet). Every release keeps the ports,
pins, pin order and outline of the earlier layouts. Release 1.0 now places its pins from the committed list
`flow/power/pins.tsv`, as releases 1.2 and 1.3 already did. The earlier layouts (release 1.0 at commit
69b5812, 1.1 at 9ae67b3, 1.2 at 41ce1fd and 1.3 at 2e77fc5, last signed off together in run r29) lack the
fix, and their records stay in `runs/`.

Run r32's `make signoff` from a clean checkout of commit 2be84f9, which signed off two releases at a
time, gave SIGNOFF PASS for releases 1.0 and 1.3 and checked all four final DEFs against their recorded
hashes, but the out-of-memory killer stopped the sign-offs of the ECO and of release 1.2, so it ended with
exit 2. `make eco-signoff` and `make power-signoff` then gave SIGNOFF PASS for both, with their own checks,
on the same build (`runs/r32_sequencer_status_fix.rst`). Commit e32aa58 signs the releases off one after
another again; that `make signoff` has not been run, and sign-off's release bars were not applied to this
build.

**Release 1.3** is the block's 1.2 GHz speed grade: release 1.1's function, register map, ports, pins, pin
order and outline at an 833 ps `clk`, a drop-in replacement for release 1.2 at the chip level. Its RTL is
release 1.1's with the patches in `grade/`, which make applies to a copy in `build/pue_1200mhz/src`: the lanes
form their complex product from radix-4 Booth digits of `p` through a carry-save tree, the pivot unit and the
column scaler split every multiply into a partial-product and a sum stage, and the output stream's slots form a
ring so that `m_axis_tready` meets only a shallow cone (`doc/plan.rst`, Release 1.3). The element update stays
exactly 8 cycles at both lane counts, and the pivot chain grows from 20 to 25 cycles of the specification's 34,
which no port shows. Its constraints are `constraints/pue_1200mhz.sdc` and its sign-off configuration
`signoff/pue_1200mhz.toml`, with the grade's limits (833 ps, 6 mW per SRAM) and the frozen comparison of ports,
pins, pin order and outline against release 1.2's final DEF of the same run. Release 1.2 timed at 833 ps
missed by 139 ps in 2,130 endpoints (run r26, `runs/r26_grade_measurement.rst`), which set the grade's budget
of 600 ps of logic a stage. Release 1.1's RTL synthesized at 833 ps alone closed too (trial g01, +24.9 ps),
but with 21.4% of its cells in SLVT against the specification's 25%; the patched RTL closes with about 6%
(`runs/g01_grade_trials.rst`).

**Release 1.2** is release 1.1's RTL built again for lower logic power, a drop-in replacement for release 1.1
at the chip level: same RTL, ports, pins, pin order, outline, latencies and register map, with 35 clock gates
that synthesis infers from the RTL's load conditions, a clock tree with wider leaf clusters and the kit's delay
cells in hold repair on global routes (`doc/plan.rst`, Clocking and resets; `doc/design_review.rst`, Release
1.2). Its sign-off configuration is `signoff/pue_power.toml`, with its goals and the frozen comparison of
ports, pins, pin order and outline against release 1.1's final DEF of the same run. Its logic power on the sustained workload is 24.9 mW against release 1.1's 27.5 mW, 9.5% lower (run r32). The aim of 10%
is out of reach by means that keep the netlist provably equal to release 1.1's RTL
(`runs/r17_power_breakdown.rst`).

**Release 1.1** is release 1.0 with a register-port handshake that holds at any ratio of `clk` to `cfg_clk`,
made as an ECO on release 1.0's final database (`doc/interface.rst`, Register port and Resets), with the
sign-off configuration `signoff/pue_eco.toml`. **Release 1.0** is built by `make views` and the stage targets
into `build/pue`. The ECO's patches (`eco/*.patch`) are applied to a copy of the sources in
`build/pue_eco/src`, which releases 1.2 and 1.3 build from too; `make eco-views` builds release 1.1's views
into `build/pue_eco`, `make power-views` release 1.2's into `build/pue_power` and `make grade-views` release
1.3's into `build/pue_1200mhz`, where the grade's patches (`grade/*.patch`) are applied to a further copy of
the sources.

**RTL freeze:** commit 34a4ea3, with the register-port change of `eco/register_port.patch` for releases
1.1, 1.2 and 1.3, and the grade's patches for release 1.3. **Frozen outline:** die 210.384 x 132.300 um (27,833.8 um2), core 208.224 x 130.140 um
(27,098.3 um2), derived from the frozen RTL's synthesized area at 53% and 1.6:1 (`doc/plan.rst`, RTL
freeze and frozen outline).

## Targets and measured results

Figures are from run r32 on commit 2be84f9: the sign-off of each configuration and the own checks in it,
from its `make signoff` for releases 1.3 and 1.0 and from the runs of `make eco-signoff` and `make
power-signoff` that followed on the same build (`runs/r32_sequencer_status_fix.rst`). The Source column
names any other run's record. Release 1.3's specification is the grade's: the specification's targets at an
833 ps `clk`, with 6 mW per SRAM and an element update of exactly 8 cycles. Figures marked (estimate) rest
on the SRAM's typical-only Liberty, which the constraints derate by 10% (0.90 early, 1.10 late) at every
corner, or on the specified power per SRAM.

| Target | Specification | Release 1.3 | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|---|
| Core clock | 1.0 GHz (1.3: 1.2 GHz) at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +20.6 ps at 833 ps, both modes, every corner, extracted | +36.1 ps | +34.7 ps | sign-off slack |
| Hold | met at SS and FF, 8 ps uncertainty | hold slack +9.7 ps (FF), both modes | +10.1 | +10.5 ps | sign-off slack |
| Configuration clock | 200 MHz, asynchronous, 2.0 ns port delays | met; crossings bounded and listed | met | met | sign-off slack and crossings |
| Register port | every reset alone, in mid-traffic, and an access in the first cycle after it | release 1.1's register port, unchanged; the locked bench's handshake runs pass at 833 ps | release 1.1's RTL, proved equal in 1.2's netlists | every `cfg_ack` belongs to the held access at 5:1, 1:1 and 1:4, every phase, after both resets and from random power-up values | unit bench and `test=cfg_handshake` (`runs/r13_eco_second_round.rst`, `runs/r15_power_up_flush.rst`), equivalence |
| Status registers | CLEAR while busy clears the small-pivot count and first case | a CLEAR in the cycle of a small-pivot count leaves SMALL_COUNT 1 and that case in SMALL_FIRST | the same | the same | sequencer unit bench (5,604,882 checks) |
| Port budgets | streams 400 ps, pass-through 450 ps in and 500 ps out | met at 833 ps | met | met | sign-off slack and clocks |
| Pivot chain | at most 34 cycles | 25 cycles at 2 and 4 lanes | 20 | 20 | latency check |
| Element update | at most 8 cycles (1.3: exactly 8) | 8 cycles, shortest and longest, at 2 and 4 lanes | 8 | 8 | latency check |
| Pass-through | exactly 2 cycles | 2 cycles | 2 | 2 | bench figure |
| Tone slot | 272/LANES cycles | 68 cycles at 4 lanes | 68 | 68 | bench workload figure |
| SLVT share | at most 25% of cells | 5.6% of placed cells | 11.3% | 9.4% | SLVT check on the final DEF |
| Fanout after cloning | at most 24 loads on pivot-row, scaled-column and lane-enable registers | at most 7, no register cloned | at most 7, no register cloned | at most 7 | fanout check on the final netlist |
| Placed cells | about 50,000 | 56,280 (no taps or fill) | 49,236 | 50,764 | sign-off placement |
| Outline | about 1.6:1, 53% starting utilization, frozen at RTL freeze | 61.9% routed; ports, pins, pin order and outline equal to release 1.2's | 1.60:1, die 27,833.8 um2, 57.6% routed; equal to release 1.1's | 58.4% routed; pins from the committed list | floorplan and pin checks, sign-off frozen |
| Static IR drop | at most 3% per rail, 5 mW per SRAM (1.3: 6 mW) | 1.89% (13.2 mV) at 6 mW per SRAM (estimate) | 1.80% (12.6 mV) | 1.85% (13.0 mV) | sign-off ir |
| Power | (workload) | 78.7 mW, of it 32.6 mW logic and clock (estimate) | 63.4 mW, 24.9 mW logic, against a goal of at most 25.30 mW | 66.0 mW, 27.5 mW logic | sign-off power, goals of 1.2 |
| Routing | signals on M1 to M7, power on M8 and M9 | routed clean, 0 router violations; DRC and LVS pass | the same | the same | sign-off routing, drc, lvs |
| Scan | full scan, 16 chains | 16 chains (15 core, 1 cfg_clk), 8,394 flops, all shift, through every clock gate | 7,314 flops, the same | the same | scan shift simulation on the routed netlist |
| Function | bit-exact against the reference model | bench, gate-level simulation, coverage and mutants pass; final netlist proved equal to the grade's RTL | the same, equal to release 1.1's RTL | the same, against the patched RTL | sign-off function checks, equivalence |
| Four-state after reset | no control output unknown after reset | none unknown, on the RTL and the final netlist | the same | the same | four-state check |
| Clock tree | (release 1.2's goals; none for 1.3) | 259 ps insertion at SS, 29.7 ps skew, 52 clock gates; clock slew 58.6 ps at TT (at most 60) | 260 ps insertion at SS (at most 298), 32.0 ps skew (at most 45), 45 clock gates; 46.3 ps | 269 ps, 22.4 ps, 10 gates; 56.8 ps | sign-off clocks and goals |
| ECO of release 1.1 | changes only what the patch needs | - | - | 153 cells added, 158 removed, 0 resized, 0 moved, 576 nets routed again, each at its goal | sign-off frozen and goals |

Sign-off's rtl check notes that 735 and 734 of 23,477 compare points of release 1.2's netlist and of
release 1.1's (the lanes' partial products), and 719 of 26,717 of release 1.3's (the pivot unit's), rest on
20,000 random cycles and are not proved there. The equivalence
checker proves both final netlists equal to release 1.1's RTL (`make power-equivalence` and `make
eco-equivalence`, in `make signoff`), so those points are proved. It proves release 1.3's final netlist equal
to the grade's RTL (`make grade-equivalence`).

Run records are in `runs/`, with one table of every run in `runs/runs.rst`; `runs/signoff.csv` holds the
figures of the last recorded sign-off run.

Closed: every target above, release 1.3's frozen interface, release 1.2's goals (logic power, clock insertion
delay and skew, the frozen interface) and the register port's reliance on `clk` being several times faster
than `cfg_clk`, which release 1.0 had. `signoff/pending` is empty. Open:

- No `make signoff` of run r32's layouts has ended with exit 0: the one run was stopped short of it by the
  out-of-memory killer on two sign-offs, which passed when run again on its build (above).

- Release 1.3 draws 78.7 mW on the workload against release 1.2's 63.4 mW (estimates): a faster clock and
  about 1,100 more flops. It has no power goal, and its new pipeline registers load on every edge, so the
  inferred clock gates leave them ungated.
- Release 1.2's logic power is 9.5% under release 1.1's, not the 10% aimed at. The rest needs RTL enables on
  registers that load on every edge, listed with their savings in `runs/r17_power_breakdown.rst` (the bank
  input words, about 0.7 mW, the pivot pipeline, about 0.35 mW, and others), for a later RTL revision.
- Release 1.2's port registers stand farther from release 1.1's pins than release 1.0's did (review PR-9),
  which lengthens the port nets; timing is met.
- Hold margin at FF is smallest in release 1.3, +9.7 ps; releases 1.2 and 1.1 have +10.1 and +10.5 ps
  (run r32).
- The units other than the SRAMs, the pins and the pass-through are placed where the placer puts them,
  which differs from the plan's first-cut regions. Two trials of the plan's arrangement missed: register
  regions by 672 ps of setup at placement (x1), and whole-unit regions on the slew limit at 74 pins with
  2.63% of IR drop (x2) (`doc/plan.rst`, Floorplan).
- Two mutants of the engine survive that are equivalent at the ports (`doc/plan.rst`, Verification). Of
  the register-port test mutants, one survives: a core that answers the flush without waiting for its
  request and acknowledge to fall, which does not show at the ports (`runs/r13_eco_second_round.rst`).
  Sign-off's mutant analysis of the ECO and of release 1.2 in r32 left these three (survivors 93, 99 and 100).
  Release 1.3's leaves them and a fourth, 30, which holds bank 5's clock gate open in functional mode and
  changes no output (`doc/plan.rst`, Release 1.3).
- Releases 1.1 and 1.2 put two rules on the chip's reset control: both resets held together for sixteen
  cycles of the slower clock at power-up and whenever they are low together, and a register port reset that
  begins less than two `clk` cycles plus four `cfg_clk` cycles after `rst_n` rises held as long
  (`doc/interface.rst`, Resets). The top-level bench and the four-state check hold both resets for less
  than the rule at their start, where it does no harm (`runs/r16_release_1_1.rst`).
- Sign-off's DRC checks a fifth of the die's 308 windows a run, weighted to the windows that hold most. On
  run r32's layouts only its default draw ran, clean on each release. On the earlier layouts the default
  draw and 30 seeds covered 221 windows of release 1.3 (219 of the 236 not wholly over an SRAM) and 207 of
  release 1.2, all clean (run r31, `runs/r31_drc_draws_and_two_lanes.rst`). The windows never drawn, most
  of them over the SRAMs, are not checked.
- The ECO of release 1.1 changes more cells on run r32's release 1.0 layout than on run r17's (153 added,
  158 removed and 576 nets routed again, against 83, 91 and 308), because the two new syntheses share fewer
  of the register port's cones. Its goals were set from r32's round (`runs/r32_sequencer_status_fix.rst`).
- No timing of the block inside the chip has been run (`doc/integration.rst`, Not run or not checked).
- `make view-timing`, which holds each corner's Liberty view to timing of the netlist and SPEF port by port,
  passes on release 1.3 and fails on release 1.2 by 0.1 ps (run r32): release 1.2's view of
  `pt_out_data[437]` is 1.1 ps optimistic for hold at SS, and that of `pt_out_data[375]` up to 371 ps
  pessimistic for setup, so the chip should time those pins from the netlist and SPEF
  (`doc/integration.rst`, Timing views against the netlist). Every input is 3 to 34 ps pessimistic in the
  views. Releases 1.0 and 1.1's views were not compared.
- Release 1.3 is signed off at four lanes. At two lanes it was laid out to GDS once, from commit e8bfd79
  before the sequencer's status fix (run r31), and sign-off ran on it in partial runs only: setup +27.3 ps at SS, hold +6.9 ps at FF, 46,117 cells,
  IR drop 2.00% and 65.9 mW on the workload (estimates), the locked bench passing on its final netlist,
  and routing, DRC's default draw and LVS clean. The checks that compare it with the RTL, and `make
  signoff`, were not run at two lanes.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the model and schedule tests, the unit benches, the latency check, sign-off's lock, design,
bench, coverage and mutants checks, the flow through placement with the floorplan check, the early
sign-off run on the placed DEF, the equivalence proof of the placed netlist against the RTL, the scan
shift and four-state simulations on the placed netlist, and the SLVT and fanout checks, each own check
with its self-test. A fourth group applies the ECO's patches and runs sign-off's function checks, the
unit benches and the early sign-off run on the patched sources, and a fifth takes release 1.2 through
placement, checks its pins against release 1.1's list, runs sign-off's early run on its placed DEF and the
equivalence proof of its placed netlist against release 1.1's RTL, and runs the self-tests of the pin
check and of the power estimate. A sixth group takes release 1.3 from the same patched sources with the
grade's patches: its sources, unit benches and latency check, sign-off's function checks on its RTL, its
flow through placement, its pins against the list, sign-off's early run on its placed DEF and the
equivalence proof of its placed netlist against its own RTL. The groups run side by side. On a clean checkout of commit 99c0bf0 with
an empty HOME it passed 39 of 39 steps in 31 minutes, with a `make signoff` and a sign-off of the grade
running beside it on the same machine. On a clean checkout of commit bd92973 with an empty HOME, alone on the
machine, it passed 39 of 39 steps in 1,219 s (20 minutes, run r30). On a clean checkout of commit ce869ac, alone on
the machine that ran r31, it passed 39 of 39 steps in 497 s. On a clean checkout of commit 2be84f9 with an
empty HOME, beside the parallel build of run r32, it passed 39 of 39 steps in 1,601 s.
The grade's group runs the register-port unit bench a second time, its longest step.

`make signoff` builds release 1.0 from the RTL to GDS, through the ECO stage on the routed database, and
its hand-off views (`make views`: LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC). It then builds the
functional ECO of release 1.1 on that final database (`make eco-sources`, `eco-synth`, `eco-patch`,
`eco-layout`, `eco-finish`, `eco-gds`, `eco-views`), release 1.2 from the patched sources (`make
power-synth`, `power-place`, `power-cts`, `power-route`, `power-finish`, `power-gds`, `power-views`) and
release 1.3 (`make grade-sources`, `grade-synth`, `grade-place`, `grade-cts`, `grade-route`, `grade-final`,
`grade-gds`, `grade-views`), three stages at a time. It then signs off release 1.0 with its own checks
(`make release-1.0-signoff`), the ECO's configuration with the own checks on its netlists (`make
eco-signoff`, `eco-checks`), release 1.2 (`make power-signoff`, `power-checks`) and release 1.3 (`make
grade-signoff`, `grade-checks`), one after another, and checks the four final DEFs against run r32's
hashes (`make release-defs`). Run r32's took 85 minutes after a parallel build of 24 minutes, with two sign-offs at a time. Every layout stage runs on 8 threads,
pinned in the Makefile, so a layout repeats exactly. `SIGNOFF_OPTIONS=--record` writes the four
configurations' figures to `runs/signoff.csv`; `SIGNOFF_OPTIONS=--release` applies sign-off's release
bars, which refuse `--record`. Other targets: `make synth`, `make place`, `make cts`, `make route`, `make
eco`, `make finish`, `make gds`, `make picture`, `make picture-routed`, `make power-picture`, `make view-timing` (the Liberty views against the netlist, `VIEW_BUILD=build/pue_power` for release 1.2), `make
clock-report`, `make early`, `make power-early`, `make grade-early`, `make grade-global-route`, `make
grade-picture`, `make equivalence`, `make grade-equivalence`, `make eco-equivalence`, `make
power-equivalence`, `make power-estimate` (a stage's power on the workload's activity, `POWER_STAGE=cts`
and so on), `make eco-frozen` (writes `signoff/pue_eco_frozen.toml` from the ECO's change list) and `make
extraction-difference`. `build/` holds every generated file; make it a link to a cache folder if wanted.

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
| `tests/` | case generator and cases, unit benches, model tests, latency check, scan shift, four-state and workload activity simulations |
| `model/` | bit-exact reference model and the cycle-level schedule model |
| `constraints/` | SDC for modes `func` and `shift`, and `pue_1200mhz.sdc` for release 1.3's mode `func` |
| `flow/` | layout scripts, one a stage; `flow/power/` holds release 1.2's own stage scripts, its pin list (generated) and its power report |
| `tools/` | tool-specific make includes, synthesis scripts, equivalence jobs, simulation wrappers |
| `scripts/` | own checks, CI runner, layout picture, pin list, power breakdown, stage timing, release comparison |
| `signoff/` | sign-off configurations of release 1.0, the ECO, release 1.2 and release 1.3, locked limits, the ECO's frozen list (generated), pending list |
| `grade/` | release 1.3: its RTL and test patches on release 1.1's patched sources, and its design file |
| `eco/` | the ECO of release 1.1: RTL, constraint and test patches, the netlist patch and layout scripts, the ECO's design file |
| `doc/` | plan, interface, design review, integration notes, cloned-register list (generated) |
| `runs/` | run table and records |
