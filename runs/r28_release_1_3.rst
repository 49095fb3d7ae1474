Run r28: release 1.3 signed off
===============================

``make signoff SIGNOFF_OPTIONS=--record`` from a clean clone of commit 99c0bf0, with an empty build folder, at
the pinned thread count of 8. It rebuilt and signed off release 1.0, the ECO of release 1.1, release 1.2 and
release 1.3, the 1.2 GHz grade, each with the project's own checks, and checked the three earlier final DEFs
against their recorded hashes. It wrote the four configurations' figures to ``runs/signoff.csv``.

Result
------

::

   SIGNOFF PASS pue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco-signoff: the sign-off command and every own check passed on the ECO
   SIGNOFF PASS pue_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   power-signoff: the sign-off command and every own check passed on release 1.2
   SIGNOFF PASS pue_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   grade-signoff: the sign-off command and every own check passed on release 1.3
   build/pue/final.def: OK
   build/pue_eco/final.def: OK
   build/pue_power/final.def: OK
   signoff: failed: sign-off
   /bin/bash: line 1: 29056 Killed                  signoff run signoff/pue.toml --out build/signoff/pue --record

The run took 130 minutes. Its sign-off of release 1.0 passed every check up to ``crossings`` and was then
killed by the kernel's out-of-memory killer (``Out of memory: Killed process 29056 (python3)``), while two
other sign-off runs (a scratch build of the grade) and a CI run shared the machine, so the make target ended
with ``signoff: failed: sign-off`` and exit 1. Release 1.0's own checks in the same run passed (floorplan and
its self-test, clock report and its self-test, scan shift, four-state, SLVT, fanout, latency). The same
sign-off, ``signoff run signoff/pue.toml --record``, was then run again alone on r28's build and passed::

   SIGNOFF PASS pue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

So every configuration has SIGNOFF PASS on the layouts of this run, and every own check passed, but no single
``make signoff`` of commit 99c0bf0 has ended with exit 0. Releases 1.0, 1.1 and 1.2 came out byte for byte as
in runs r17 and r26. Release 1.3's own checks: floorplan, pins against ``flow/power/pins.tsv``, clock report,
scan shift through 16 chains (8,394 flops), four-state on the RTL and the final netlist, SLVT 5.8%, fanout at
most 7 loads with no register cloned, latency (update exactly 8 at both lane counts, pivot chain 25), and the
equivalence of the final netlist with the grade's RTL (EQUIVALENT). Sign-off's mutant analysis caught 29 of
30 and 17 of 20, with survivors 30, 93, 99 and 100 (``doc/plan.rst``, Release 1.3).

Release 1.3 against release 1.2
-------------------------------

``runs/release_comparison.rst`` sets both releases of this run side by side: slack by mode and corner, cells,
flops, area, SLVT share, clock tree, IR drop, power by component and unit, and the worst paths by stage. The
main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Clock period
     - 1,000 ps
     - 833 ps
   * - Setup slack, func, SS
     - +27.6 ps
     - +28.5 ps
   * - Hold slack, FF
     - +5.6 ps
     - +9.9 ps
   * - Placed cells, flops
     - 49,437, 7,314
     - 55,466, 8,394
   * - Cell area, utilization
     - 7,108 um2, 57.8%
     - 8,153 um2, 61.7%
   * - SLVT share
     - 7.0%
     - 5.8%
   * - Clock insertion at SS, skew
     - 237 ps, 29.2 ps
     - 280 ps, 29.0 ps
   * - Static IR drop (estimate)
     - 2.03%, 14.2 mV
     - 1.82%, 12.8 mV
   * - Power, of it logic (estimate)
     - 63.4 mW, 24.8 mW
     - 78.3 mW, 32.2 mW

Not run
-------

- Sign-off's release bars were applied to release 1.3 alone on this run's build, with the figures that this
  run recorded, and passed::

     SIGNOFF PASS pue_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

  The release runs of releases 1.0, 1.1 and 1.2 were not made: one of release 1.0 started beside the grade's
  sign-off and one of release 1.2 beside the grade's release run were stopped when the machine's free memory
  fell to 9 GB and 4 GB.
- As in every run, sign-off's DRC drew 62 of the die's 308 windows of release 1.3's layout, and no further
  draw by seed was made.
- LANES=2 was simulated (latency check, unit benches) but not laid out.
