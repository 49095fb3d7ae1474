source [file dirname [info script]]/settings.tcl
load_stage $::env(BUILD_DIR)/stitch.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# TIMING REPAIR
# Slow corner, ideal clocks, derates and uncertainty as the constraints give them.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_file $::env(BUILD_DIR)/place.rpt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} >> $report_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set classes {flops 0 combinational 0 buffers 0 clock_gates 0 taps 0 macros 0}
set areas $classes
set flavors {LVT 0 RVT 0 SLVT 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavors ${flavor}VT
  }
  switch -glob [$master getName] {
    SDF* - DFF* { set class flops }
    ICG* { set class clock_gates }
    TAPCELL* { set class taps }
    BUF* - INV* - HB* { set class buffers }
    default { set class [expr {[$master isBlock] ? "macros" : "combinational"}] }
  }
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used_area [tcl::mathop::+ {*}[dict values $areas]]
set report [open $::env(BUILD_DIR)/place_cells.rpt w]
puts $report [format "%-14s %8s %12s" class cells area_um2]
foreach class [dict keys $classes] {
  puts $report [format "%-14s %8d %12.1f" $class [dict get $classes $class] [dict get $areas $class]]
}
puts $report [format "%-14s %8d %12.1f" total [tcl::mathop::+ {*}[dict values $classes]] $used_area]
puts $report [format "utilization %.3f of %.1f um2" [expr {$used_area / $core_area}] $core_area]
set standard_cells [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
  puts $report [format "%-14s %8d %11.1f%%" $flavor $count [expr {100.0 * $count / $standard_cells}]]
}
close $report

write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
