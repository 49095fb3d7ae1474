Run r32: every release laid out again with the sequencer's status fix
=====================================================================

A CLEAR that the core performed in the cycle in which the sequencer counted a small pivot was lost for
SMALL_COUNT and SMALL_FIRST. The ``clear`` branch of the status block zeroed both, but the small-pivot branch
below it wrote ``small_count + 1`` from the count before the CLEAR and, as the later assignment, won. It also
tested the old SMALL_FIRST's valid bit, so the case was not recorded while the CLEAR zeroed the register.
SMALL_COUNT then read the old count plus one, SMALL_FIRST read 0 and STATUS showed a small pivot, and the
next small pivot was recorded as the first. The other status fields that a CLEAR clears (done, error and
its code, small pivot seen) are set to constants by the later updates, so they already acted after the
CLEAR. Every release builds its sequencer from ``rtl/pue_seq.sv``, so all four were affected.

Fix and test
------------

The count now starts from zero and the case is recorded as the first when a CLEAR is in the same cycle
(commit 038a9cd). The sequencer's new unit bench (``tests/unit/pue_seq_tb.sv``, commit 40f598d) checks the
status registers after every edge against a model in which a CLEAR acts before every other update of its
cycle. It fails on the sequencer as it was and passes on the fixed one:

::

   before: 4793439 passed, 811443 failed
           ERROR: CLEAR with the count after 1 cases: SMALL_COUNT 2, expected 1
           ERROR: CLEAR with the count after 1 cases: SMALL_FIRST not valid
   after:  CLEAR met a small-pivot count 22443 times, a last beat 72, a framing error 37, a refused START 41
           5604882 passed, 0 failed

The comment above the register port's flush logic and the written reasons of the core reset's crossing
now give the power-up rule as sixteen cycles of the slower clock, as the Interface document does
(comment text, commit 6b8e26e).

Layout
------

The new netlist moved every pin. The pin placer places pins from the cell placement, and release 1.0's
first layout of this run put all 1,431 signal pins elsewhere (2,068 differences from the list). Release
1.0's floorplan now places every pin FIRM from ``flow/power/pins.tsv``, the list that releases 1.2 and
1.3 already take, so all four releases keep the chip's pins, and ``make signoff`` checks 1.0's final DEF
against the list.

The first ``make signoff`` of this run (commit 3ac59cb) failed sign-off's clocks check on release 1.0 and
was stopped during the ECO's sign-off:

::

   FAIL  clocks       14 of 16 items passed, 1953 s
         fail slew/func/TT: 61.476 ps (at most 60), u_passthru.stage_data[59]$_DFF_P_/CLK; 16 of 7305 pins over

The net is ``clknet_leaf_53_clk``, a ``BUFx8`` leaf with 58 loads from x = 3.6 to 41.1 um at the top of
the west column, whose buffer stands at its east end (82.6 ps at SS on the flow's extraction). The tree
builder's 70 ps bound holds only on its estimates. The ECO stage on the routed database now counts a leaf
whose register pins read over 80 ps at SS as a miss, sign-off's 60 ps at TT by the ratio of 1.34 to 1.36
measured at the slowest leaf pins of releases 1.0 and 1.3, and steps its buffer up the tree's list. Leaf 53
became a ``BUFx12``, and the stage's hold repair added 5 buffers and resized one. Sign-off's clocks, slack
and corners checks then passed on release 1.0 (setup +34.7 ps at SS, hold +10.5 ps at FF). A first bound of
76 ps, 5% under, also caught release 1.3's ``clknet_leaf_68_clk`` (79.5 ps at SS, 58.6 ps at TT, which
sign-off passes), and the hold repair that followed cut 1.3's sign-off setup slack from +20.6 to +11.9 ps.
The bound was set to the limit itself, so releases 1.2 and 1.3 (worst leaves 63.2 and 79.5 ps) are
unchanged by the stage.

The ECO of release 1.1 on the new release 1.0 layout changes more than it did on run r17's. The two new
syntheses share fewer of the register port's cones, so the patch copies 140 gates instead of 72, and takes
over 41 nets instead of 17:

=============================  ==================  ==================
Figure                         r17                 r32
=============================  ==================  ==================
Changed register inputs        175                 175
Gates copied, flops added      72, 9               140, 9
Buffers added by repair        2                   4
Cells added                    83                  153
Cells removed                  91                  158
Nets routed again              308                 576
=============================  ==================  ==================

The ECO's goals and its frozen list (``make eco-frozen``) were set from this round. They bound this ECO on
this base, as r17's did on r17's base.

The floorplan check's self-test moves ``pt_out_data[0]`` onto the west edge in a copy of the placed DEF and
looked for a PLACED pin; with release 1.0's pins FIRM the DEF writes FIXED, so the self-test found nothing
and failed in the second ``make signoff`` attempt. It now takes either status.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit 2be84f9 with an empty build folder
(06:34 to 08:00), after a parallel build of the same targets (``make -j3``, 24 minutes, beside a CI run).
That commit signed off two releases at a time, and both second sign-offs of a pair were stopped by the
out-of-memory killer about 520 s in, at 8.1 and 8.7 GB of their own, while the other of the pair was in its
later checks:

::

   SIGNOFF PASS pue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release-1.0-signoff: the sign-off command and every own check passed on release 1.0
   /bin/bash: line 1: 10517 Killed   signoff run signoff/pue_eco.toml --out build/signoff/pue_eco --record
   eco-checks: every own check passed on the ECO's netlists
   /bin/bash: line 1: 16117 Killed   signoff run signoff/pue_power.toml --out build/signoff/pue_power --record
   SIGNOFF PASS pue_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   grade-signoff: the sign-off command and every own check passed on release 1.3
   build/pue/final.def: OK
   build/pue_eco/final.def: OK
   build/pue_power/final.def: OK
   build/pue_1200mhz/final.def: OK
   signoff: failed: eco release-1.2

The make target exited with 2 after 5,084 s. ``make eco-signoff`` and ``make power-signoff``, each with
``SIGNOFF_OPTIONS=--record``, were then run again on the same build, the second started while the first
was in its last checks:

::

   SIGNOFF PASS pue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-signoff: the sign-off command and every own check passed on the ECO          (1,962 s)
   SIGNOFF PASS pue_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power-signoff: the sign-off command and every own check passed on release 1.2    (1,716 s)

``runs/signoff.csv`` holds the figures that these four sign-off runs recorded. The four final DEFs:

::

   3c8bdce1cff933b52327b2ab96cf72ab635f152f2111617dd8043b64867faf19  build/pue/final.def
   3f29435fd821cdf3b493f59cf42273fbe61f16e692d0cd807675337e7d5d0e5e  build/pue_eco/final.def
   df4cfade005167cd83c6efc0e4fd634d4df8ff9207f029c1e4ee93c5780bcf0a  build/pue_power/final.def
   4fbfe02d8c29652bdfb824292d87528f7f168be3c9e55925a267f3ffab813550  build/pue_1200mhz/final.def

Commit e32aa58 puts the sign-offs back one after another. No single ``make signoff`` of this layout has
yet ended with exit 0.

Figures
-------

Sign-off figures of run r29 (the earlier layouts) and of run r32:

===========================  ==========  ===============  ===============  ===============
Figure                       1.0         1.1              1.2              1.3
===========================  ==========  ===============  ===============  ===============
Setup slack at SS, r29       +37.2 ps    +37.2 ps         +27.6 ps         +28.5 ps
Setup slack at SS, r32       +34.7 ps    +34.7 ps         +36.1 ps         +20.6 ps
Hold slack at FF, r29        +7.3 ps     +7.7 ps          +5.6 ps          +9.9 ps
Hold slack at FF, r32        +10.5 ps    +10.5 ps         +10.1 ps         +9.7 ps
Placed cells, r29 / r32      - / 50,769  52,035 / 50,764  49,437 / 49,236  55,466 / 56,280
Logic power, r29 / r32 (mW)  - / 27.4    27.2 / 27.5      24.8 / 24.9      32.2 / 32.6
IR drop, r29 / r32           - / 1.85%   1.97% / 1.85%    2.03% / 1.80%    1.82% / 1.89%
Clock slew at TT, r32        56.8 ps     56.8 ps          46.3 ps          58.6 ps
===========================  ==========  ===============  ===============  ===============

A dash is a figure that r29 did not record. Release 1.2's logic power is 9.5% under release 1.1's in r32, against its goal of at most 25.30 mW (24.86).
Mutants: releases 1.0 and 1.1 caught 30 of 30 and 18 and 17 of 20 in control logic; release 1.2 kept the
survivors 93, 99 and 100 and release 1.3 those and 30, as before. ``make view-timing`` passes on release
1.3 and fails on release 1.2 by 0.1 ps (``pt_out_data[437]``, 1.1 ps optimistic for hold at SS).

Not run
-------

- No ``make signoff`` of these layouts ended with exit 0, and the sequential form of commit e32aa58 was
  not run.
- Sign-off's release bars were not applied to this build.
- DRC: only sign-off's default draw of each release; no draws by seed.
- Release 1.3 at two lanes was not laid out again.
- Release 1.0 and 1.1's Liberty views were not compared with their netlists.
