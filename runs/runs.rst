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
   * - :doc:`r03_clock_tree`
     - 3739737, with an earlier flow than b33f33d
     - 4
     - clock tree
     - +27.7
     - 0
     - +10.0
     - not routed
     - not run
     - 51,574
     - 7,252
     - 0.583
   * - :doc:`r04_route`
     - 3739737, with an earlier flow than b33f33d
     - 4
     - GDS
     - +40.4
     - 0
     - +9.6
     - 0
     - 0
     - 53,193
     - 7,444
     - 0.591
   * - :doc:`r05_electrical`
     - 3739737, flow of b33f33d
     - 4
     - GDS, views
     - +22.1
     - 0
     - +10.7
     - 0
     - 0
     - 53,227
     - 7,436
     - 0.590
   * - :doc:`r06_signoff`
     - e70cca6 (RTL frozen at 34a4ea3)
     - 4
     - whole sign-off, FAIL on IR drop only (7.2%)
     - +32.6
     - 0
     - +10.7
     - 0
     - 0
     - 53,227
     - 7,436
     - 0.590
   * - :doc:`r07_grid`
     - b07908a (RTL frozen at 34a4ea3)
     - 4
     - whole sign-off, SIGNOFF PASS (IR drop 2.7%)
     - +55.7
     - 0
     - +9.8
     - 0
     - 0
     - 52,618
     - 7,430
     - 0.590
   * - :doc:`r08_clean_signoff`
     - 48f8066 (RTL frozen at 34a4ea3)
     - 4
     - ``make signoff`` from a clean clone, SIGNOFF PASS, every own check passed
     - +55.7
     - 0
     - +9.8
     - 0
     - 0
     - 52,618
     - 7,430
     - 0.590
   * - :doc:`x1_trials`
     - eae0327's grid, scratch folder
     - 4
     - placement (unit regions); GDS and IR drop (channel supply)
     - -672.5 (regions, at placement)
     - -25,058 (regions)
     - +10.0 (grid, route stage)
     - 0
     - not run
     - 48,901 (regions, placed)
     - 7,027 (regions)
     - 0.575 (regions)
   * - :doc:`r09_signoff`
     - eae0327 (RTL frozen at 34a4ea3)
     - 4
     - ``make signoff`` from a clean clone with the ECO stage, SIGNOFF PASS, every own check passed
     - +37.2
     - 0
     - +7.3
     - 0
     - 0
     - 52,043
     - 7,370
     - 0.588
   * - :doc:`r10_release_candidate`
     - 5cd84f9 (RTL frozen at 34a4ea3)
     - 4
     - GDS and own checks; sign-off refused ``--release`` with ``--record``
     - +37.2 (DEF equal to r09's)
     - 0
     - +7.3 (DEF equal to r09's)
     - 0
     - 0
     - 52,043
     - 7,370
     - 0.588
   * - :doc:`r11_release`
     - 69b5812, release 1.0 (RTL frozen at 34a4ea3)
     - 4
     - ``make signoff`` with release bars from a clean clone, SIGNOFF PASS, every own check passed
     - +37.2
     - 0
     - +7.3
     - 0
     - 0
     - 52,043
     - 7,370
     - 0.588
   * - :doc:`x2_unit_regions`
     - 330cfdd with whole-unit regions, scratch folder
     - 4
     - GDS; sign-off slack, electrical, IR (FAIL on slew)
     - +33.6
     - 0
     - +7.3
     - 0
     - 0
     - 53,354
     - 7,477
     - 0.592
   * - :doc:`r11_extraction_difference`
     - bd5ae50's scripts on r11's build
     - 4
     - timing of the release's final database on two extractions; nothing built
     - +37.2 (r11)
     - 0
     - +7.3 (sign-off), +10.7 (flow)
     - 0
     - 0
     - 52,043
     - 7,370
     - 0.588
   * - :doc:`r12_eco_first_round`
     - bd5ae50's ECO (first patch form), on r11's build
     - 4
     - ECO to GDS; sign-off of the ECO: equiv and rtl FAIL (24 registers), frozen FAIL (no except list)
     - +37.2
     - 0
     - +7.7
     - 0
     - 0
     - 52,021
     - 7,370
     - 0.588
   * - :doc:`r13_eco_second_round`
     - bd5ae50 (handshake before ER-6), on r11's build
     - 4
     - ECO to GDS; sign-off of the ECO passed all but record; own checks passed
     - +37.2
     - 0
     - +7.7
     - 0
     - 0
     - 52,029
     - 7,370
     - 0.588
   * - :doc:`r14_release_1_1`
     - 73e720c (release 1.0 and the ECO of release 1.1)
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for release 1.0 and for the ECO, every own check
       passed but the four-state check on the ECO
     - +37.2
     - 0
     - +7.3
     - 0
     - 0
     - 52,032
     - 7,371
     - 0.588
   * - :doc:`r15_power_up_flush`
     - 2162c54 (power-up value of the flush loop), on r11's build
     - 4
     - ECO to GDS, two rounds; the first refused by sign-off's equiv check, the second set the goals
     - +25.1 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - not run
     - 52,035
     - 7,371
     - 0.588
   * - :doc:`r16_release_1_1`
     - 2162c54 (release 1.0 and the ECO of release 1.1)
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for release 1.0 and for the ECO, every own check
       passed
     - +37.2
     - 0
     - +7.7
     - 0
     - 0
     - 52,035
     - 7,371
     - 0.588
   * - :doc:`r16_release_1_1` (r17)
     - 9ae67b3 (as r16, with the unit bench's reset-rule families)
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for release 1.0 and for the ECO, every own check
       passed; layouts byte for byte r16's
     - +37.2
     - 0
     - +7.7
     - 0
     - 0
     - 52,035
     - 7,371
     - 0.588
   * - :doc:`r18_release_1_2` (r18)
     - 41ce1fd's gating, release 1.0's tree and hold repair
     - 4
     - release 1.2 round 1, routed: 35 gates on 2,013 flops; flow estimate of logic power 26.27 mW on the
       flow's extraction (release 1.1: 27.64)
     - +30.2
     - 0
     - +9.7
     - 0
     - 0
     - not counted
     - not counted
     - not counted
   * - :doc:`r18_release_1_2` (r20)
     - gates, 30 um leaf clusters, delay cells at the clock tree stage
     - 4
     - detailed routing stopped after 15 minutes, swinging between 78 and 473 violations
     - not timed
     - not timed
     - not timed
     - 6,280
     - 78 to 473
     - not counted
     - not counted
     - not counted
   * - :doc:`r18_release_1_2` (r21)
     - gates and 30 um leaf clusters
     - 4
     - sign-off of release 1.2: electrical (one scan_en net at 0.3231 ns against 0.32) and record failed;
       logic power 25.963 mW
     - +24.6
     - 0
     - +9.2
     - 0
     - 0
     - 50,755
     - 7,292
     - 0.585
   * - :doc:`r18_release_1_2` (r22)
     - r21 with stronger scan_en drivers and delay cells in every hold repair of the routing stage
     - 4
     - routed, one slew miss (408 ps at a buffer's input) left after three and after five rounds; the ECO
       stage refused it
     - +22.4
     - 0
     - +2.6
     - 0
     - 0
     - not counted
     - not counted
     - not counted
   * - :doc:`r18_release_1_2` (r23)
     - 41ce1fd (with stronger scan_en drivers and delay cells in hold repair on global routes)
     - 4
     - release 1.2 through finish, sign-off's slack and electrical checks and every own check passed
     - +27.6
     - 0
     - +5.6
     - 0
     - 0
     - 49,437
     - 7,108
     - 0.578
   * - :doc:`r18_release_1_2` (r24)
     - 41ce1fd
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for release 1.0, the ECO and release 1.2, every own
       check passed; its last step stopped on a make rule, and its command run by hand passed
     - +27.6
     - 0
     - +5.6
     - 0
     - 0
     - 49,437
     - 7,108
     - 0.578
   * - :doc:`r26_grade_measurement`
     - 81a87fc
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for releases 1.0, 1.1 and 1.2, every own check, exit
       0; release 1.2's final layout then timed at 833 ps
     - -139.4 at 833 ps (+27.6 at 1 ns)
     - -115,899 at 833 ps
     - +5.6
     - 0
     - 0
     - 49,437
     - 7,108
     - 0.578
   * - :doc:`g01_grade_trials` (g01)
     - a08cd85
     - 4
     - release 1.1's RTL at 833 ps through views; sign-off's slack, electrical and clocks checks passed
     - +24.9
     - 0
     - +2.3
     - 0
     - 0
     - 48,774
     - 7,127
     - 0.579
   * - :doc:`g01_grade_trials` (g02)
     - a8d8568
     - 4
     - the grade's first patches, routed
     - +18.1 (flow)
     - 0
     - +10.3 (flow)
     - 0
     - 0
     - 55,878
     - 8,194
     - 0.618
   * - :doc:`g01_grade_trials` (g03)
     - eab288c
     - 4
     - the grade's patches with the lanes' second version, whole sign-off passed but for the record; the
       equivalence proof did not settle
     - +34.6
     - 0
     - +10.0
     - 0
     - 0
     - 55,845
     - 8,195
     - 0.618
   * - :doc:`g01_grade_trials` (g04)
     - 99c0bf0
     - 4
     - the released patches routed; equivalence EQUIVALENT; its sign-off stopped by the out-of-memory killer
     - +21.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0
     - 55,349
     - 8,144
     - 0.616
   * - :doc:`r28_release_1_3`
     - 99c0bf0
     - 4
     - ``make signoff`` from a clean clone: SIGNOFF PASS for the ECO, release 1.2 and release 1.3 (833 ps) with
       every own check; release 1.0's sign-off killed for memory and passed alone on the same build; exit 1
     - +28.5
     - 0
     - +9.9
     - 0
     - 0
     - 55,466
     - 8,153
     - 0.617
   * - :doc:`r29_clean_signoff`
     - 2e77fc5
     - 4
     - ``make signoff`` from a clean clone, alone on the machine: SIGNOFF PASS for releases 1.0, 1.1 (ECO), 1.2
       and 1.3 with every own check, the three earlier final DEFs on their hashes; exit 0; release bars applied
       to all four on its build
     - +28.5
     - 0
     - +9.9
     - 0
     - 0
     - 55,466
     - 8,153
     - 0.617
   * - :doc:`r30_ci_and_two_lanes`
     - 491121e
     - 2
     - placement of release 1.3 at two lanes (and CI timed alone on bd92973: 39 of 39 steps in 1,219 s;
       release 1.3 rebuilt to the same final DEF as r29; grade DRC seed draws stopped unfinished)
     - +20.6
     - 0
     - not timed
     - not run
     - not run
     - 39,211
     - not measured
     - 0.549
   * - :doc:`r31_drc_draws_and_two_lanes`
     - e8bfd79
     - 2
     - GDS of release 1.3 at two lanes, partial sign-off runs all passing (and DRC seed draws of releases
       1.3 and 1.2, all clean)
     - +27.3
     - 0
     - +6.9
     - 0
     - 0
     - 46,117
     - 6,909
     - 0.571
   * - :doc:`r32_sequencer_status_fix`
     - 2be84f9
     - 4
     - every release laid out again with the sequencer's status fix; ``make signoff`` from a clean clone:
       SIGNOFF PASS for releases 1.0 and 1.3, the ECO's and release 1.2's sign-offs stopped by the
       out-of-memory killer and run again alone on the same build, SIGNOFF PASS; exit 2
     - +20.6
     - 0
     - +9.7
     - 0
     - 0
     - 56,280
     - 8,219
     - 0.619
