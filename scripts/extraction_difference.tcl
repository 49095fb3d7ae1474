source [file join [file dirname [info script]] .. flow settings.tcl]

file delete $::env(TIMING_REPORT)
set ::clock_tree_built 1
load_scenes $::env(EXTRACTION_DATABASE)
if {[sta::time_sta_ui 1e-12] != 1.0} {
  error "the session's time unit is not 1 ps"
}

# PARASITICS
# One source a session, because the timer keeps the earlier parasitics of every net that a later file lacks.
set spef_files [dict create \
  func_slow $::env(SLOW_SPEF) shift_slow $::env(SLOW_SPEF) \
  func_fast $::env(FAST_SPEF) shift_fast $::env(FAST_SPEF)]
set scenes [lmap scene [sta::scenes] {$scene name}]
if {[lsort $scenes] ne [lsort [dict keys $spef_files]]} {
  error "the session has scenes $scenes, not both modes at SS and FF"
}
dict for {scene spef} $spef_files {
  if {![file readable $spef]} {
    error "cannot read $spef for scene $scene"
  }
  read_spef -corner $scene $spef
}

# Every net that connects two pins or more has extracted wire in every scene. The timer's annotation count
# speaks for the first scene alone, so the wire capacitance of each net is read scene by scene.
set nets [get_nets *]
foreach scene $scenes {
  set timed [sta::find_scene $scene]
  set bare {}
  foreach net $nets {
    if {[$net wire_capacitance $timed max] > 0.0} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare [get_full_name $net]
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] connected nets have no parasitics in scene $scene, first [lindex $bare 0]"
  }
}

set lines [list "database $::env(EXTRACTION_DATABASE)"]
dict for {scene spef} $spef_files {
  lappend lines "spef $scene $spef"
}

# HOLD
# The worst endpoints of each clock in each scene, one path each. The lists reach well past the 200 that are
# compared, so that every one of either source's worst is found in the other's report too.
set depth 1000
foreach scene $scenes {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count $depth -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    error "no hold path in scene $scene"
  }
  foreach end $ends {
    lappend lines [format "hold %s %s %s %.3f" $scene [get_name [get_property $end endpoint_clock]] \
      [get_full_name [get_property $end endpoint]] [sta::time_sta_ui [$end slack]]]
  }
}

# SLEW
# Pin, limit, slew and slack, as the limit check prints them at SS.
foreach scene {func_slow shift_slow} {
  with_output_to_variable text {report_check_types -max_slew -max_count $depth -scenes $scene -digits 3}
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
      lappend lines [format "slew %s %s %.3f %.3f %.3f" $scene $pin $slew $limit $slack]
      incr rows
    }
  }
  if {$rows == 0} {
    error "the slew check of scene $scene lists no pin"
  }
}

# The report is written only when every part of it is there, and its last line marks the end.
lappend lines end
set report [open $::env(TIMING_REPORT) w]
puts $report [join $lines \n]
close $report
puts "extraction difference: [file tail $::env(SLOW_SPEF)] and [file tail $::env(FAST_SPEF)] timed into $::env(TIMING_REPORT)"
