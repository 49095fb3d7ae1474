Trials g01 to g04: the 1.2 GHz grade
====================================

Three builds of the grade in ``build/pue_1200mhz`` of scratch clones, each through the grade's flow
(release 1.2's synthesis script and layout stages, with ``constraints/pue_1200mhz.sdc``), at the pinned
thread count of 8. They decided whether the grade needs its RTL patches and which of them.

- g01, release 1.1's RTL with no grade patch (commit a08cd85). At placement one endpoint failed, by -121.3
  ps: an ``INVx1`` that placement repair left driving 33 fF across the SRAM row to
  ``u_passthru.out_data[137]``, which the clock tree stage mended. The tree reached -13.9 ps (nine endpoints,
  ``pivot.a_square`` to ``x_fraction``), global route +14.3 ps after repair and the routed layout +19.0 ps on
  the flow's extraction. Sign-off's slack, electrical and clocks checks passed: +24.9 ps of setup at SS, but
  +2.3 ps of hold at FF (``pt_in_data[278]`` to ``u_passthru.stage_data``), 293 ps of insertion and 32.5 ps
  of skew. It took 21.4% of its 48,944 cells in SLVT against the specification's 25%, and synthesis had
  already used 22.7%: the multiplies sit at the edge of what synthesis reaches.
- g02, the patches of the output stream, the lanes (first version, with the Booth recoding ahead of the
  operand registers and the subtract behind the lane) and the pivot chain (commit a8d8568). Placement +26.2
  ps, clock tree +23.0 ps, global route +16.5 ps after repair, routed +18.1 ps, hold +10.3 ps, 0 router
  violations. SLVT fell to 5.3% of 55,878 cells; the pivot chain's stages added about 1,200 flops.
- g03, the patches as released: g02's with the lanes' second version, which keeps the result register and
  recodes ``p`` before the set select (review rows SG-7 and SG-8), and the latency check's patch (commit
  eab288c, the last patch changing the test alone). Placement +20.9 ps, clock tree +10.9 ps, global route
  +23.9 ps after repair, routed +26.9 ps on the flow's extraction, hold +10.1 ps, 0 router violations, and the
  ECO stage found nothing to mend. Its whole sign-off passed but for the record check (no row yet): +34.6 ps of
  setup at SS and +10.0 ps of hold at FF. The equivalence checker, though, had not settled its final netlist
  against the grade's RTL after 14 minutes, and was stopped. Its notes read::

     no trace: runs made paired registers differ, but no port showed it; 5815 registers of the golden stayed unknown

  A placed netlist of the grade without the output stream's patch was proved equal in 33 s, and one with that
  patch alone did not settle, so the cause lay in the output stream: its ring's head read went past the
  ring's end for the pointer code that three entries leave unused (review row SG-11).
- g04, g03's patches with the output stream's head read defined for that code (commit 99c0bf0). The
  equivalence checker proved its placed netlist equal to its RTL in 22 s, and sign-off's bench, coverage and
  mutants passed on its RTL (29 of 30 and 17 of 20 mutants caught; survivors 30, 93, 99 and 100). It
  routed at +21.7 ps on the flow's extraction; its sign-off was stopped by the machine's out-of-memory killer
  while other runs shared the machine, and the final run r28 built and signed off the same sources from a clean
  checkout.

.. list-table:: Setup at SS in mode func on the flow's own estimates and extraction, ps
   :header-rows: 1

   * - Trial
     - Placement
     - Clock tree
     - Global route
     - Routed
     - Cells
     - SLVT
     - Utilization
   * - g01
     - -121.3
     - -13.9
     - +14.3
     - +19.0
     - 48,774
     - 21.5%
     - 0.579
   * - g02
     - +26.2
     - +23.0
     - +16.5
     - +18.1
     - 55,878
     - 5.3%
     - 0.618
   * - g03
     - +20.9
     - +10.9
     - +23.9
     - +26.9
     - 55,732
     - 5.6%
     - 0.618

Release 1.1's RTL closes at 833 ps on synthesis and repair alone, so step 1's misses were mostly set by the
1.0 GHz synthesis. The patched RTL (g03) reached more setup slack at sign-off (+34.6 against +24.9 ps) with a quarter of the
SLVT cells, and its worst hold was +10.0 ps at FF against g01's +2.3 ps at the pass-through input, at the
cost of about 1,100 flops and 5 more cycles of pivot chain, well inside its limit. Release 1.3 takes the
patches.

Global routing of g02 and g03 left congestion of 2 to 3 tracks over the adjusted capacity at about 1,200
gcell edges, with free tracks on every one; detailed routing ended with no violation in both.
