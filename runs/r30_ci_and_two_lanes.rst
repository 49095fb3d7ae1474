Run r30: CI alone, the grade rebuilt, and the grade placed at two lanes
======================================================================

Three short runs on commit bd92973 and its successor 491121e, which build the same design as r29.

CI alone
--------

``.ci/run`` on a clean clone of bd92973 with an empty HOME and nothing else on the machine::

   ci: 39 passed, 0 failed, 0 missed of 39 steps in 1219 s
   real    20m23.022s

This is about the 20 minutes aimed at, so the README drops its open item on CI time. The longest step is
the grade's unit benches (about 15 minutes, beside the other groups). A first try ran with an emptied
environment rather than an empty HOME; without FLOW_HOME synthesis could not find the platform, and 23 of 39
steps failed. Commit 491121e makes the runner stop at once when FLOW_HOME or PYTHON_EXE is unset.

Grade rebuilt
-------------

``make grade-gds`` on a clean clone of 491121e gave the grade's final DEF with sha256
93904e4ed47f6c6f98b16ef8d291b77ce553012e5181f7e77eb7aa880bb0a637, the same as r29's.

Grade at two lanes
------------------

``make grade-place LANES=2`` on a clean clone of 491121e, through placement only, beside the four-lane
build of the same commit:

.. list-table::
   :header-rows: 1

   * - LANES
     - Setup WNS at SS, ideal clocks (ps)
     - TNS (ps)
     - Placed cells with taps
     - Flops
     - SLVT
     - Utilization
   * - 2
     - +20.6
     - 0
     - 43,718
     - 7,556
     - 5.8%
     - 0.549
   * - 4
     - +19.7
     - 0
     - 52,207
     - 8,394
     - 6.0%
     - 0.593

The two-lane worst path runs in the column scaler's pivot multiply (``u_colscale.pivot.y1_a`` to
``a_low``), 17 cells deep. The two-lane grade was not carried on to the clock tree, routing or sign-off,
so its timing after the tree is not known.

Not finished
------------

Twelve DRC seed draws of the grade (``signoff run signoff/pue_1200mhz.toml --only drc --seed N``, seeds 1
to 12) were started together on the rebuilt grade. Each runs several threads, so the machine was
oversubscribed (load average about 170). Four were stopped by the out-of-memory killer (seeds 3, 5, 9 and
10), and the other eight had not finished after two hours and were stopped. No seed draw of the grade has
finished, so its DRC still rests on the default draw alone. Two or three draws at a time would fit.
