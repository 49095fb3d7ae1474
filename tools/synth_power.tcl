# LIBRARIES
set_thread_count $env(THREADS)
read_liberty -dont_use {*x1p* *xp* SDF* DFFHQx4*} $env(LIB_FILES)
read_lef $env(LEF_FILES)

# DESIGN RULES
# As release 1.0's script: registers keep the names and values of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(TOP) -parameter LANES=$env(LANES) $env(RTL_FILES)
link_design

# The wrappers' clock gates stay even where an enable looks constant.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# CLOCK GATING
# Sets of 16 or more registers that share an RTL load condition (enable and synchronous reset together) get
# a gate on that condition in place of their hold multiplexers, at most 64 registers a gate, with the tree
# behind it built in layout. The gate's test enable is tied low here and joined to scan_en in layout.
# Registers already behind a wrapper's gate keep that gate alone.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 16 -max_bits 64 -not_behind_gates

# SYNTHESIS
synthesize -stages $env(STAGES_DIR)
write_netlist $env(NETLIST)
write_hints $env(HINTS_DIR)
write_register_record $env(REPORT_DIR)/synth_registers.tsv

# REPORTS
report_results > $env(REPORT_DIR)/synth_results.rpt
report_cell_usage -flat > $env(REPORT_DIR)/synth_cell_usage.rpt
report_estimate -path_count 4 > $env(REPORT_DIR)/synth_estimate.rpt
report_checks -group_count 20 -format end > $env(REPORT_DIR)/synth_endpoints.rpt

# CELL CLASSES
set classes {flops 0 combinational 0 clock_gates 0 macros 0}
set areas {flops 0 combinational 0 clock_gates 0 macros 0}
set threshold {LVT 0 RVT 0 SLVT 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    DFF* - SDF* { set class flops }
    ICG* { set class clock_gates }
    fakeram* { set class macros }
    default { set class combinational }
  }
  dict incr classes $class
  dict set areas $class [expr {[dict get $areas $class] + [get_property $cell area]}]
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr threshold SLVT }
    *_ASAP7_75t_L { dict incr threshold LVT }
    *_ASAP7_75t_R { dict incr threshold RVT }
  }
}
set report [open $env(REPORT_DIR)/synth_cells.rpt w]
puts $report [format "%-14s %8s %12s" class cells area_um2]
set total_cells 0
set total_area 0
foreach class [dict keys $classes] {
  puts $report [format "%-14s %8d %12.1f" $class [dict get $classes $class] [dict get $areas $class]]
  incr total_cells [dict get $classes $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts $report [format "%-14s %8d %12.1f" total $total_cells $total_area]
set standard_cells [expr {$total_cells - [dict get $classes macros]}]
foreach flavor {LVT RVT SLVT} {
  puts $report [format "%-14s %8d %11.1f%%" $flavor [dict get $threshold $flavor] [expr {100.0 * [dict get $threshold $flavor] / max(1, $standard_cells)}]]
}
close $report
