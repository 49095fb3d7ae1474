Runs
====

One row a run that decided something. WNS and TNS are setup at SS in mode ``func``; before the clock
tree they are taken with ideal clocks. Cells are placed standard cells without taps, fill or macros;
area is the standard-cell area without the SRAMs. Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
   * - :doc:`r01_trial_lanes2`
     - 440ac33
     - 2
     - placement
     - +31.1
     - 0
     - not timed
     - 0
     - not run
     - 37,756
     - 5,723
     - 0.565
   * - :doc:`r02_trial_lanes4`
     - 440ac33
     - 4
     - placement
     - +20.1
     - 0
     - not timed
     - 0
     - not run
     - 44,829
     - 6,747
     - 0.569
