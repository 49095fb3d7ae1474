# LIBRARIES AND DESIGN
foreach library $::env(LIBRARIES) {
  read_liberty $library
}
if {$::env(VIEW_SIDE) eq "view"} {
  read_liberty $::env(VIEW_LIBERTY)
  read_verilog $::env(VIEW_WRAPPER)
  link_design pue_top
} else {
  read_verilog $::env(VIEW_NETLIST)
  link_design pue
  read_spef $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_SDC)

# WORST SLACK AT EACH PORT
# Outputs are endpoints, so one search gives them all; each input is taken as a startpoint on its own.
set skipped {clk cfg_clk scan_en}
set out [open $::env(VIEW_OUT) w]
foreach check {max min} {
  set paths [find_timing_paths -to [all_outputs] -path_delay $check -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    puts $out "out\t$check\t[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skipped} {
      continue
    }
    set paths [find_timing_paths -from $port -path_delay $check -group_path_count 1]
    if {[llength $paths] > 0} {
      puts $out "in\t$check\t$name\t[get_property [lindex $paths 0] slack]"
    }
  }
}
close $out
puts "view_timing: done"
