r06: whole sign-off on the routed GDS of the frozen RTL
======================================================

The frozen RTL (34a4ea3) through the whole flow with ``make BUILD=build/ir THREADS=6 gds``, with the flow
of commit e70cca6 (which adds the M5 to M6 vias over the SRAMs), copied to ``build/pue`` and judged with
``signoff run signoff/pue.toml --record --out build/signoff/pue`` in both modes at every corner. The
figures went to ``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF FAIL pue (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 1245 s
           fail drop/VDD: 7.2043 % (at most 3), 50.4 mV at _78533_ (42.255, 130.95)
           fail drop/VSS: 3.5587 % (at most 3), 24.9 mV at rebuffer1066 (42.579, 129.6)
   PASS  slack        36 of 36 items passed, 498 s
   PASS  clocks       16 of 16 items passed, 1570 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  gatesim      18 of 18 items passed, 742 s
   PASS  mutants      2 of 2 items passed, 1064 s

Every other check passed: lock, design, bench, coverage, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, corners, parasitics, sdc, constrained, exceptions and goals.
Setup slack is +32.6 ps and hold slack +10.7 ps over all modes and corners; power on the sustained
workload is 66.5 mW. The routed design has 53,227 placed cells (no taps or fill), utilization 0.590.
The scan shift simulation (16 of 16 chains) and the four-state simulation (24 of 24) pass on the routed
netlist ``build/ir/final.v``.

Static IR drop
--------------

The drop on VDD in mV, the worst pin in each 10 um square, rows from the north edge down, columns from
the west edge (``.`` marks squares that are all SRAM)::

   130  19  19   .  48  50   .   .   .  29  28   .   .  17  18   .  10   9   6   7  11  11
   120  20  19   .  48  50   .   .   .  30  29   .   .  17  18   .   9   9   6   7  10  11
   110  12  12   .  16  16   .   .   .  13  13   .   .  11  11   .   8   8   5   4   5   5
   100   6   6   .  13  14   .   .   .  12  11   .   .   9  10   .   6   7   5   3   3   2
    90   5   5   .  10  10   .   .   .  11  11   .   .   9   9   .  14  13   6   4   2   2
    ...
     0   2   3   4   5   5   6   5   5   5   5   4   3   3   2   2   2   2   2   2   1   1

Everywhere outside the north ends of the three SRAM channels and of the west column the drop is under
14 mV (2%). It rises to 50 mV in the top 20 um of the first channel, 30 mV in the second and 18 mV in
the third. The first thought was that the core grid makes no vias inside the SRAMs' macro grid, so that
the straps over the row reach the upper layers only outside it. Two attempts added the vias in the
macro grid: M5 to M6 (this run, e70cca6), and M5 to M6, M6 to M7, M7 to M8 and M8 to M9 (a second build,
judged with ``--only ir,grid,routing``: grid and routing passed, and the change was not kept). Neither moved either figure by as much as 0.001%, so the vias over the row are not what limits.

The current map of the run (``ir/VDD.current.csv``) shows the cause. The last VDD strap on M6 lies at
y = 120.8 um; the next one at the grid's pitch of 10.8 um would be above the core. The rows above it,
at the north ends of the channels and of the west column, are fed only along M5 from that strap, and in
the first channel only one of the three VDD straps on M5 runs past it (the other two end at 120.9 um,
where their last via is). About 1 mA flows up that single 0.12 um strap. VSS fares better because its
M5 straps all run to the top. The fix for the next grid is a supply strap along the north edge of the
core (an M6 pair just below the top row, or a ring), so that no row is more than half a pitch from
one. Run r07 adds that strap.

Not run here: the ``frozen`` check (no ECO yet).
