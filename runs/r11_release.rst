r11: release 1.0
================

``make signoff SIGNOFF_OPTIONS=--release`` from a fresh clone of the release commit 69b5812, with an empty
build folder, at the pinned thread count of 8. RTL frozen at 34a4ea3.

::

   SIGNOFF PASS pue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off command and every own check passed

The release bars allow nothing open, and ``signoff/pending`` is empty. The ECO stage ran once and found
nothing to mend (``no change``). The final DEF is byte for byte r09's, and every figure equals r09's,
so the README's table holds for the release:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
   * - Setup slack, worst of both modes and corners
     - +37.2 ps (``u_colscale.pivot.x_fraction[0]`` to ``u_colscale.pivot.t_high_inverted[7]``, func, SS)
   * - Hold slack, worst of both modes and corners
     - +7.3 ps (``pt_in_data[160]`` to ``u_passthru.stage_data[160]``, FF)
   * - Power on the workload (estimate)
     - 65.8 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.97% and 1.89%
   * - Placed cells, standard-cell area
     - 52,043 and 7,370.1 um2
   * - Synthesized cells
     - 41,740
   * - Signal wire length
     - 549,780 um

The own checks passed on the run's netlists: floorplan and clock report with their self-tests, scan shift
(16 of 16 chains) and four-state simulation on ``final.v``, SLVT (6.5%), fanout (at most 7 loads, no
copies) and latency (element update 8, pivot chain 20 cycles). A sign-off run of its own with
``--record`` on the same build (``signoff run signoff/pue.toml --record --out build/signoff/record``)
passed with 28 checks (record not applicable in it) and wrote ``runs/signoff.csv``.
