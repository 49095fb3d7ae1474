source [file dirname [info script]]/settings.tcl
load_stage $::env(BUILD_DIR)/pdn.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# PINS
# A first placement with floating pins gives the order along each edge; the edges stay as planned.
global_placement -skip_io -density $placement_density
place_pins_by_edge

# GLOBAL PLACEMENT
# scan_en gets its buffer tree once the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $placement_density

# REPORTS
estimate_parasitics -placement
set report_file $::env(BUILD_DIR)/global_place.rpt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
tee -file $report_file -append {check_routability -allow_congestion}

write_db $::env(BUILD_DIR)/global_place.odb

# ROUTING ESTIMATE
# A global route of the saved placement gives the overflow by layer, and from its guides the M6 tracks that
# cross the middle of each SRAM, which the pass-through shares with the power straps.
set guide_file $::env(BUILD_DIR)/global_place.guide
tee -variable routing [list global_route -allow_congestion -verbose -guide_file $guide_file]
set report [open $report_file a]
puts $report [string range $routing [string first "Final congestion report" $routing] end]

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [$m6 getPitch]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

set crossing [dict create]
set channel [open $guide_file]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 1 && $line ni {( )}} {
    set net $line
  }
  if {[llength $line] != 5 || [lindex $line 4] ne "M6"} continue
  lassign $line x1 y1 x2 y2
  foreach sram $srams {
    set box [$sram getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x1 < $middle && $x2 > $middle && $y2 > [$box yMin] && $y1 < [$box yMax]} {
      dict set crossing [$sram getName] $net 1
    }
  }
}
close $channel

foreach sram $srams {
  set box [$sram getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set strap_tracks 0
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m6 || [$wire xMin] > $middle || [$wire xMax] < $middle} continue
        if {[$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} continue
        incr strap_tracks [expr {int(ceil(double([$wire getDY]) / $pitch)) + 1}]
      }
    }
  }
  set nets [expr {[dict exists $crossing [$sram getName]] ? [dict size [dict get $crossing [$sram getName]]] : 0}]
  puts $report [format "M6 over %s: %d nets and %d strap tracks of %d tracks" [$sram getName] $nets $strap_tracks \
    [expr {[$box getDY] / $pitch}]]
}
close $report
