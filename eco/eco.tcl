source [file dirname [info script]]/../flow/settings.tcl
set ::clock_tree_built 1
set build $::env(BUILD_DIR)

# START DATABASE
# The release's final database, with its fill taken out so that new cells find free sites.
foreach library [concat $::env(LIB_FILES) $::env(LIB_FILES_FAST)] {
  read_liberty $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
remove_fillers

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [cell_state]
set start_pins [net_pins]

# NETLIST PATCH
# The patch adds the gates and flops of the changed cones, reconnects the changed register inputs and
# removes the gates left without loads. Routes of every net it touches are made again below.
global_route -start_incremental
source $::env(ECO_PATCH)
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CONSTRAINTS
# Read only now, so that they find the new flops.
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(LIB_FILES_FAST)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the middle of the cells it connects to, then is legalized with every start cell
# locked, so only new cells move.
proc new_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::before [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc lock_start_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize_new_cells {} {
  set locked [lock_start_cells]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set placed 0
while {$placed < [llength [new_cells]]} {
  set placed 0
  foreach inst [new_cells] {
    if {[$inst getPlacementStatus] ne "NONE"} {
      incr placed
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
  if {$placed == 0} {
    error "new cells connect to nothing placed"
  }
}
legalize_new_cells

# TIMING REPAIR
# The start cells are held, so repair sizes and buffers only on the new logic. Margins cover the gap between
# the flow's extraction and sign-off's, measured on the release's routed design.
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
set eco_slew_margin $::env(ECO_SLEW_MARGIN)
proc hold_start_cells {state} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]]} {
      $inst setDoNotTouch [expr {$state eq "on"}]
    }
  }
}
estimate_parasitics -placement
hold_start_cells on
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
legalize_new_cells

# ROUTING
# Every net whose pins changed, or whose cells moved, since the reference state loses its wires and is
# routed again. The other nets keep theirs.
proc touched_nets {cells pins} {
  set touched {}
  dict for {name now} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $now} {
      lappend touched $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched [$net getName]
        }
      }
    }
  }
  return [lsort -unique $touched]
}

proc route_touched_nets {cells pins} {
  set block [ord::get_db_block]
  foreach name [touched_nets $cells $pins] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer [lindex $::signal_layers 0] \
    -top_routing_layer [lindex $::signal_layers 1] \
    -output_drc $::build/eco_drc.rpt
}

route_touched_nets $before $start_pins

# REPAIR ON ROUTED WIRES
# Repair again on extracted wires while hold, setup or an electrical limit still misses.
proc misses {} {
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

set report_file $build/eco.rpt
file delete $report_file
for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
  extract_for_timing $build/eco_routed.spef
  report_scenes $report_file
  set remaining [misses]
  if {![llength $remaining]} break
  set channel [open $report_file a]
  puts $channel "round $round, misses: [join $remaining {; }]"
  close $channel
  set cells [cell_state]
  set pins [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin 0 -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves
  legalize_new_cells
  route_touched_nets $cells $pins
}
hold_start_cells off

# CHANGE LIST
set after [cell_state]
set channel [open $build/eco_changes.rpt w]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    puts $channel "added   $name [lindex $state 0]"
    dict incr counts added
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    puts $channel "resized $name [lindex [dict get $before $name] 0] -> [lindex $state 0]"
    dict incr counts resized
  } elseif {[lindex [dict get $before $name] 1] ne [lindex $state 1]} {
    puts $channel "moved   $name [lindex [dict get $before $name] 1] -> [lindex $state 1]"
    dict incr counts moved
  }
}
dict for {name state} $before {
  if {![dict exists $after $name] && ![string match FILLER* [lindex $state 0]]} {
    puts $channel "removed $name [lindex $state 0]"
    dict incr counts removed
  }
}
foreach name [set rerouted [touched_nets $before $start_pins]] {
  puts $channel "rerouted $name"
}
puts $channel "summary: [dict get $counts added] added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [llength $rerouted] nets routed again"
close $channel

# ROUTER CHECK
set drc_file $build/eco_drc_check.rpt
drt::check_drc -output_file $drc_file
set channel [open $drc_file]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "the router leaves $violations violations after the change; see $drc_file"
}

# RESULT
# The database is written before extraction, which drops the router's patches.
write_db $build/eco.odb
extract_for_timing $build/eco.spef
report_scenes $report_file
set remaining [misses]
if {[llength $remaining]} {
  error "the change leaves misses: [join $remaining {; }]; see $report_file"
}
