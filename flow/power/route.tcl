source [file dirname [info script]]/../settings.tcl

# HOLD CELLS
# The repair on global routes may use the kit's delay cells for hold. One gives the delay of a chain of buffers
# for less input capacitance and switching energy, and the repair also sizes earlier hold buffers to them; in
# run r22 a quarter of them sat on the pass-through input, whose data changes in half the cycles. The clock
# tree stage and the repair on extracted wires keep release 1.0's cells. With delay cells in the clock tree
# stage the router did not converge (run r20), and in the rounds on extracted wires they left a slew miss that
# further rounds did not clear (run r22).
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set ::clock_tree_built 1
load_scenes $::env(BUILD_DIR)/cts.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# With GLOBAL_ROUTE_ONLY the stage ends after repair at global route, to judge a change there.
set stage [expr {[info exists ::env(GLOBAL_ROUTE_ONLY)] ? "global_route" : "route"}]
set report_file $::env(BUILD_DIR)/$stage.rpt
file delete $report_file

# GLOBAL ROUTE
global_route -guide_file $::env(BUILD_DIR)/route.guide -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $report_file

# TIMING REPAIR
# The global routes' parasitics replace the placement's estimate. The SRAM inputs keep their further hold
# margin. Slew is left to the repair on routed wires: buffers for the long wires over the SRAM row land at the
# channels' north ends, where the SRAMs' clock and address pins already crowd M4 to M6, and the router could
# not close the route there.
# Setup and hold are repaired in one call: a setup repair alone was taken back whole where it cost hold slack.
sram_hold_margin on
unset_dont_use $hold_cells
repair_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin
set_dont_use $hold_cells
sram_hold_margin off

# Cells that repair moved or added are legalized, and the nets that legalizing moves are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_scenes $report_file
report_cell_classes $::env(BUILD_DIR)/${stage}_cells.rpt
if {$stage eq "global_route"} {
  write_db $::env(BUILD_DIR)/global_route.odb
  exit
}

# DETAILED ROUTE
# Signals on M1 to M7, M1 for pin access only; M8 and M9 carry the supplies.
proc route_in_detail {} {
  detailed_route \
    -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers 1] \
    -output_drc $::env(BUILD_DIR)/route_drc.rpt
}
route_in_detail

# REPAIR ON ROUTED WIRES
# Extracted clock wires move the hold slack of some port paths by up to 15 ps from the global routes' estimate.
# Those ends get hold buffers, and each net over a slew or capacitance limit a buffer or a larger driver, on
# extracted wires; the nets that this touches are routed again. A round that leaves a miss on the new wires is
# followed by another.
proc routed_misses {} {
  set hold 0.0
  foreach scene [sta::scenes] {
    set hold [expr {$hold + [sta::total_negative_slack_scene_cmd $scene min]}]
  }
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + ($hold < 0.0)}
}
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_for_timing $::env(BUILD_DIR)/route_detailed.spef
  report_scenes $report_file
  if {$round > 1 && [routed_misses] == 0} break
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  route_in_detail
}

# ROUTER CHECK
set drc_file $::env(BUILD_DIR)/route_drc_check.rpt
drt::check_drc -output_file $drc_file
set violations [regexp -all -line {^violation type} [read [set channel [open $drc_file]]]]
close $channel
if {$violations > 0} {
  error "the router leaves $violations violations; see $drc_file"
}

# ANTENNAS
# The kit's LEF has no antenna rules, so nothing is repaired; the check still runs, and a violation stops the flow.
set antennas [check_antennas -report_file $::env(BUILD_DIR)/route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations; see $::env(BUILD_DIR)/route_antenna.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/route.odb

# REPORTS
extract_for_timing $::env(BUILD_DIR)/route.spef
report_scenes $report_file
