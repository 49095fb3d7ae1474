source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_scenes $::env(BUILD_DIR)/route.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

set report_file $::env(BUILD_DIR)/eco.rpt
set changes_file $::env(BUILD_DIR)/eco_changes.rpt
file delete $report_file $changes_file

# Misses on extracted wires, over every scene: setup and hold by total negative slack, and pins over a
# slew, capacitance or fanout limit.
proc eco_misses {} {
  set misses {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set negative [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      if {$negative < 0.0} {
        lappend misses "[$scene name] [dict get {max setup min hold} $side] [format %.1f $negative] ps"
      }
    }
  }
  foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                            fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend misses "$count pins over the $limit limit"
    }
  }
  return $misses
}

# Sign-off holds the clock slew at register pins to 60 ps at TT, a corner that the flow does not load. On this
# tree the slow corner reads 1.34 to 1.36 times the typical at the slowest leaf pins (run r32), so a leaf net
# whose slowest register pin reads over 80 ps at SS is a miss, and its buffer is sized up.
set clock_sink_slew_limit 80    ;# ps at SS on extracted wires, 59 to 59.5 ps at TT

proc clock_slew_misses {} {
  set misses {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    if {$worst > $::clock_sink_slew_limit} {
      lappend misses [$driver getInst]
    }
  }
  return $misses
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ROUTED DESIGN
extract_for_timing $::env(BUILD_DIR)/eco_before.spef
report_scenes $report_file
set misses [eco_misses]
set clock_misses [clock_slew_misses]
if {[llength $clock_misses]} {
  lappend misses "[llength $clock_misses] clock leaf nets over $clock_sink_slew_limit ps at register pins"
}
set before [cell_masters]

if {![llength $misses]} {
  # The routed database goes on unchanged: it is copied, so that the router's patches stay as written. The
  # copy keeps the routed database's date, so it is dated now, or make would take the stage as never done.
  set channel [open $changes_file w]
  puts $channel "no change: no setup, hold, slew, capacitance, fanout or clock slew miss on the routed design's extracted wires"
  close $channel
  file copy -force $::env(BUILD_DIR)/route.odb $::env(BUILD_DIR)/eco.odb
  file mtime $::env(BUILD_DIR)/eco.odb [clock seconds]
  exit
}

# REPAIR
# Sizing and buffering on the extracted wires, electrical limits first, then setup, then hold. Only the new and
# resized cells move when they are legalized, and only the nets that they touch are routed again.
set report [open $report_file a]
puts $report "misses before the change: [join $misses {; }]"
close $report
global_route -start_incremental

# Each slow leaf's buffer steps up the tree's buffer list until its register pins meet the limit.
while {[llength $clock_misses]} {
  set stepped 0
  foreach inst $clock_misses {
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
      incr stepped
    }
  }
  if {!$stepped} break
  set clock_misses [clock_slew_misses]
}

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $routed_hold_margin
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers 1] \
  -output_drc $::env(BUILD_DIR)/eco_drc.rpt

# CHANGE LIST
set after [cell_masters]
set channel [open $changes_file w]
set changed 0
dict for {name master} $after {
  if {![dict exists $before $name]} {
    puts $channel "added   $name $master"
    incr changed
  } elseif {[dict get $before $name] ne $master} {
    puts $channel "resized $name [dict get $before $name] -> $master"
    incr changed
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $channel "removed $name $master"
    incr changed
  }
}
if {$changed == 0} {
  puts $channel "no change: repair found no cell to size or add"
}
close $channel

# ROUTER CHECK
set drc_file $::env(BUILD_DIR)/eco_drc_check.rpt
drt::check_drc -output_file $drc_file
set violations [regexp -all -line {^violation type} [read [set channel [open $drc_file]]]]
close $channel
if {$violations > 0} {
  error "the router leaves $violations violations after the change; see $drc_file"
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/eco.odb

# RESULT
extract_for_timing $::env(BUILD_DIR)/eco.spef
report_scenes $report_file
set misses [eco_misses]
if {[llength [clock_slew_misses]]} {
  lappend misses "[llength [clock_slew_misses]] clock leaf nets over $clock_sink_slew_limit ps at register pins"
}
if {[llength $misses]} {
  error "the change leaves misses: [join $misses {; }]; see $report_file and $changes_file"
}
