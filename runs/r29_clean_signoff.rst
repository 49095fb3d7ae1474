Run r29: every release signed off in one make signoff
=====================================================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit 2e77fc5, with an empty build folder and
an empty HOME, at the pinned thread count of 8, with nothing else running on the machine. Commit 2e77fc5 builds
the same design as 99c0bf0 (run r28); it changes only the power breakdown script and documents. The run
rebuilt and signed off release 1.0, the ECO of release 1.1, release 1.2 and release 1.3, each with the own
checks, and checked the three earlier final DEFs against their recorded hashes.

Result
------

::

   SIGNOFF PASS pue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-signoff: the sign-off command and every own check passed on the ECO
   SIGNOFF PASS pue_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power-signoff: the sign-off command and every own check passed on release 1.2
   SIGNOFF PASS pue_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   grade-signoff: the sign-off command and every own check passed on release 1.3
   build/pue/final.def: OK
   build/pue_eco/final.def: OK
   build/pue_power/final.def: OK
   signoff: the sign-off command and every own check passed, on release 1.0, the ECO, release 1.2 and release 1.3

The make target exited with 0 after 131 minutes (04:44 to 06:56). This is the first ``make signoff`` that
signs off all four releases and ends with exit 0; in run r28 the sign-off of release 1.0 had been stopped by
the out-of-memory killer while other runs shared the machine. The figures that the run wrote to
``runs/signoff.csv`` equal r28's in every row, so the file is unchanged. The final DEFs' sha256 sums:

::

   a1cadee7f48bf2c01fb282b8870ee7f6718726f98b46963f99ba1ec91c966eb5  build/pue/final.def
   0bfafd9c23d0dbaba33f74babb155dab2a5145f17598175ad17e9e28fe419054  build/pue_eco/final.def
   2bf82a5224dc52aa6c4f4b193f7d6fc1adb57e9f033dfcd5c2f406bf1ffe0a56  build/pue_power/final.def
   93904e4ed47f6c6f98b16ef8d291b77ce553012e5181f7e77eb7aa880bb0a637  build/pue_1200mhz/final.def

The first three are the recorded ones (runs r17 and r26). Release 1.3's is recorded here for the first time;
r28 kept no sum of it, so we cannot say that r28's grade layout was the same file, only that every recorded
figure is the same.

Release 1.3's own checks passed: floorplan, pins against ``flow/power/pins.tsv``, clock report, scan shift
through 16 chains, four-state on the RTL and the final netlist, SLVT, fanout, latency (update exactly 8 at
LANES=2 and LANES=4, pivot chain 25 at both) and the equivalence of its final netlist with the grade's RTL.
Sign-off's mutant analysis caught 29 of 30 (96.7%) and 17 of 20 in control logic (85%) on the grade, with
the same survivors as r28 (30, 93, 99, 100).

Release bars
------------

Sign-off's release bars were then applied to each configuration on this run's build, one at a time, each with
its own output folder (``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME``):

::

   SIGNOFF PASS pue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pue_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pue_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each exited with 0, in 21, 21, 21 and 25 minutes (06:56 to 08:25). The record check in each compared the
figures of this run's ``runs/signoff.csv`` with the release build. The machine's used memory peaked at about
26 GB during the first of them, while ``runs/release_comparison.rst`` was generated beside it.

Release comparison
------------------

``runs/release_comparison.rst`` was generated again from this run's sign-off and build folders of releases
1.2 and 1.3 (2 minutes 52 seconds). Apart from the run names it is the same text as r28's, figure for figure.
The change of commit 2e77fc5, which reads the clock periods of a run from its report for the power breakdown's
toggle rates, moves no figure in that document, because the comparison takes only the breakdown's table of
power by unit, which sums sign-off's instance power, and not its toggle rates.

Not run
-------

- CI was not timed alone on this machine.
- As in every run, sign-off's DRC drew 62 of the die's 308 windows of each layout; no further draw by seed
  was made on this build.
- LANES=2 was simulated (latency check, unit benches) but not laid out.
