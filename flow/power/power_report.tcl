source [file join [file dirname [info script]] .. settings.tcl]

# SELF TEST
# An activity file cut off in its middle must fail to read, and one that names the clock port alone must
# annotate too few pins.
if {[info exists ::env(POWER_TEST)]} {
  set script [file normalize [info script]]
  set folder $::env(POWER_TEST)
  file mkdir $folder
  set source [open $::env(POWER_ACTIVITY)]
  set cut [open $folder/cut.saif w]
  for {set line 0} {$line < 40 && [gets $source text] >= 0} {incr line} {
    puts $cut $text
  }
  close $source
  close $cut
  set clock_only [open $folder/clock_only.saif w]
  puts $clock_only [join {
    "(SAIFILE" "(SAIFVERSION \"2.0\")" "(DIRECTION \"backward\")" "(DESIGN )" "(DIVIDER / )" "(TIMESCALE 1 ps)"
    "(DURATION 10000)" "(INSTANCE pue_tb" "(INSTANCE dut" "(NET" "(clk (T0 5000) (T1 5000) (TX 0) (TC 20))"
    ")" ")" ")" ")"
  } \n]
  close $clock_only
  set cases [list \
    "activity file cut off" $folder/cut.saif {*ends inside*} \
    "activity of the clock port alone" $folder/clock_only.saif {*pins annotated*under*}]
  foreach {name activity expected} $cases {
    set status [catch {exec env -u POWER_TEST POWER_ACTIVITY=$activity POWER_REPORT=$folder/report.txt \
      [info nameofexecutable] -threads [ord::thread_count] -no_init -exit $script 2>@1} output]
    if {$status == 0 || ![string match $expected $output]} {
      puts $output
      puts "FAIL: the report passed the case: $name"
      exit 1
    }
    puts "self test: the report failed on the case '$name', as it must"
  }
  exit 0
}

# LIBRARIES AND DATABASE
foreach library $::env(LIB_FILES_TYPICAL) {
  read_liberty $library
}
read_db $::env(POWER_DB)

# CONSTRAINTS
# The clock tree is taken as built when only buffers and inverters hang on the core clock port.
set clock_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]
set ::clock_tree_built [expr {[llength $clock_loads] > 0}]
foreach pin $clock_loads {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
    set ::clock_tree_built 0
  }
}
read_sdc $::env(SDC_FILE)

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY FILE
# The design's scope is the instance that holds the first block of nets.
set activity $::env(POWER_ACTIVITY)
set channel [open $activity]
set scope {}
set design_scope {}
set nets [dict create]
set units {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0}
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\((SAIFILE|NET|INSTANCE (\S+))$} $line -> block name]} {
    lappend scope [expr {$name eq "" ? $block : $name}]
    if {$block eq "NET" && $design_scope eq ""} {
      set design_scope [lrange $scope 1 end-1]
    }
  } elseif {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
  } elseif {[regexp {^\(TIMESCALE (\d+) (fs|ps|ns|us|ms|s)\)$} $line -> count unit]} {
    set timescale [expr {$count * [dict get $units $unit]}]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
    set duration $value
  } elseif {[lindex $scope end] eq "NET" && [lrange $scope 1 end-1] eq $design_scope} {
    if {![regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      error "cannot read '$line' in $activity"
    }
    dict set nets [string map {\\ {}} $name] [list $high $toggles]
  }
}
close $channel
if {[llength $scope] > 0} {
  error "$activity ends inside [join $scope /]"
}
if {![info exists timescale] || ![info exists duration] || $duration == 0 || ![dict size $nets]} {
  error "$activity has no time scale, no duration or no nets"
}

# ANNOTATION
# The simulator writes the activity of the netlist's nets, and read_saif gives values only to the pins that
# the file names, here the ports and the pins of the SRAM and clock gate models. Each net's values are then
# given to every pin on it.
read_saif -scope [join $design_scope /] $activity
set seconds [expr {$duration * $timescale}]
set density_unit [sta::time_ui_sta 1.0]
set matched 0
set without 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $nets $name]} {
    incr without
    continue
  }
  lassign [dict get $nets $name] high toggles
  set_power_activity -pins $pins -density [expr {$toggles / $seconds * $density_unit}] \
    -duty [expr {double($high) / $duration}]
  incr matched
}

with_output_to_variable annotation {report_activity_annotation}
set counts [dict create]
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    error "cannot read '$line' in the activity annotation"
  }
  dict set counts $source $count
}
set all_pins [tcl::mathop::+ 0 {*}[dict values $counts]]
set annotated 0
foreach source {saif user} {
  if {[dict exists $counts $source]} {
    incr annotated [dict get $counts $source]
  }
}
set share [expr {$all_pins ? 100.0 * $annotated / $all_pins : 0.0}]
set annotation_line [format "pins annotated from the activity: %d of %d (%.1f%%)" $annotated $all_pins $share]
set nets_line [format "nets: %d matched, %d of the design not in the activity, %d of the activity not in the design" \
  $matched $without [expr {[dict size $nets] - $matched}]]
puts $annotation_line
puts $nets_line
set minimum_annotated 90.0      ;# percent of pins
if {$share < $minimum_annotated} {
  error "$annotated of $all_pins pins annotated from $activity, under $minimum_annotated%"
}

# POWER
with_output_to_variable text {report_power -digits 6}
set groups {Clock clock Sequential sequential Combinational combinational Macro macro Pad pad Total total}
set rows [dict create]
foreach line [split $text \n] {
  set fields [regexp -inline -all {\S+} $line]
  if {[dict exists $groups [lindex $fields 0]] && [llength $fields] >= 5} {
    dict set rows [dict get $groups [lindex $fields 0]] [lmap watts [lrange $fields 1 4] {expr {1e3 * $watts}}]
  }
}
foreach group [dict values $groups] {
  if {![dict exists $rows $group]} {
    puts $text
    error "report_power gave no $group row"
  }
}
set total [lindex [dict get $rows total] 3]
set macro [lindex [dict get $rows macro] 3]
set srams [llength [get_cells -quiet -filter "ref_name == $sram_master" *]]
set sram_power_mw 5.0           ;# the specification's, for each SRAM, beyond its Liberty view
set sram_extra [expr {$srams * $sram_power_mw}]

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "power of $::env(POWER_DB) at TT, constraints $::env(SDC_FILE)"
puts $report "parasitics: $parasitics"
puts $report "clock tree: [expr {$::clock_tree_built ? {built, clocks propagated} : {not built, ideal clocks}}]"
puts $report [format "activity: %s, scope %s, %.1f ns, %d nets" $activity [join $design_scope /] \
  [expr {$seconds * 1e9}] [dict size $nets]]
puts $report $annotation_line
puts $report $nets_line
puts $report ""
puts $report [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
foreach group [dict values $groups] {
  puts $report [format "%-16s %12.3f %12.3f %12.3f %12.3f" $group {*}[dict get $rows $group]]
}
puts $report ""
puts $report [format "%-24s %10.3f" logic_mw [expr {$total - $macro}]]
puts $report [format "%-24s %10.3f  (%d %s, the specification's %.1f mW each)" sram_mw $sram_extra $srams \
  $sram_master $sram_power_mw]
puts $report [format "%-24s %10.3f" macro_with_sram_mw [expr {$macro + $sram_extra}]]
puts $report [format "%-24s %10.3f" total_with_sram_mw [expr {$total + $sram_extra}]]
close $report
puts "power report: $::env(POWER_REPORT)"
