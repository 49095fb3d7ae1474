source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CLOCK_DB)
set clock_names [expr {[info exists ::env(CLOCK_NAMES)] ? $::env(CLOCK_NAMES) : {clk cfg_clk}}]
set script [file normalize [info script]]

# SELF TEST
# The placed database has no clock tree, and a clock named in addition to the design's two does not exist.
# The report must fail on both.
if {[info exists ::env(CLOCK_TEST)]} {
  set cases [list \
    "no tree" $::env(CLOCK_TEST) $clock_names {*has no clock tree*} \
    "missing clock" $database [concat $clock_names scan_clk] {*clock scan_clk is missing*}]
  foreach {name bad_database names expected} $cases {
    set status [catch {exec env -u CLOCK_TEST CLOCK_DB=$bad_database CLOCK_NAMES=$names \
      CLOCK_REPORT=/dev/null [info nameofexecutable] -no_init -exit $script 2>@1} output]
    if {$status == 0 || ![string match $expected $output]} {
      puts $output
      puts "FAIL: the report passed the $name case"
      exit 1
    }
    puts "self test: the report failed on the $name case, as it must"
  }
  exit 0
}

# CORNERS
# Each corner is measured in a session of its own, as sign-off times it.
if {![info exists ::env(CLOCK_CORNER)]} {
  set lines {}
  foreach corner {slow typical fast} {
    if {[catch {exec env CLOCK_CORNER=$corner [info nameofexecutable] -no_init -exit $script 2>@1} output]} {
      puts $output
      puts "FAIL: the $corner corner could not be measured"
      exit 1
    }
    set found 0
    foreach line [split $output \n] {
      if {[string match "figure *" $line]} {
        lappend lines [string range $line 7 end]
        set found 1
      }
    }
    if {!$found} {
      puts $output
      puts "FAIL: the $corner corner gave no figures"
      exit 1
    }
  }
  set report [open $::env(CLOCK_REPORT) w]
  puts $report "clock tree of $database, estimated or extracted wires, 5% derates, figures in ps"
  puts $report [format "%-8s %-8s %-16s %6s %9s %9s %9s %7s %7s  %s" corner clock group pins earliest latest mean skew slew "furthest from the mean"]
  foreach line $lines {
    puts $report [format "%-8s %-8s %-16s %6d %9.1f %9.1f %9.1f %7.1f %7.1f  %s" {*}$line]
  }
  close $report
  puts "clock report: [llength $lines] rows in $::env(CLOCK_REPORT)"
  exit 0
}

# DESIGN
set corner $::env(CLOCK_CORNER)
set libraries [dict get [list slow $::env(LIB_FILES) typical $::env(LIB_FILES_TYPICAL) fast $::env(LIB_FILES_FAST)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that take an input port or drive an output port through logic, clock ports aside.
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk cfg_clk}} continue
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    dict set port_registers [get_full_name $cell] 1
  }
}

# ARRIVALS
# A pin's arrival is the rising edge midway between its early and late arrival, as for the port budgets.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  foreach value [list $early $late $slew] {
    if {![string is double -strict $value]} {
      error "unparsable arrival '$value' at [get_full_name $pin]"
    }
  }
  list $early $late [expr {($early + $late) / 2}] $slew
}

proc figure {corner clock group pins {mean ""}} {
  if {![llength $pins]} {
    error "clock $clock has no pins in group $group"
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1 0}]]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1 1}]]
  set middles [lmap pin $pins {lindex $pin 1 2}]
  set group_mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set slowest [lindex [lsort -real -decreasing -index 1 [lmap pin $pins {list [lindex $pin 0] [lindex $pin 1 3]}]] 0]
  if {$mean eq ""} {
    set mean $group_mean
  }
  set offsets [lmap pin $pins {list [expr {abs([lindex $pin 1 2] - $mean)}] [expr {[lindex $pin 1 2] - $mean}] [lindex $pin 0]}]
  set furthest [lindex [lsort -real -decreasing -index 0 $offsets] 0]
  set note [format "%+.1f at %s, slowest edge at %s" [lindex $furthest 1] [lindex $furthest 2] [lindex $slowest 0]]
  puts [list figure $corner $clock $group [llength $pins] $earliest $latest $group_mean $skew [lindex $slowest 1] $note]
  return $group_mean
}

foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    error "clock $name is missing"
  }
  set source_net [get_nets -of_objects [get_ports $name]]
  set registers {}
  set srams {}
  set ports {}
  set on_source 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $source_net]} {
      incr on_source
    }
    if {[get_property $cell is_macro]} continue
    set entry [list [get_full_name $pin] [arrival $pin]]
    lappend registers $entry
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend ports $entry
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock] && $name in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        lappend srams [list [get_full_name $pin] [arrival $pin]]
      }
    }
  }
  if {$on_source > 0 || ![llength $registers]} {
    error "clock $name has no clock tree: $on_source of [llength $registers] registers hang on the port's net"
  }
  set mean [figure $corner $name registers $registers]
  if {[llength $srams]} {
    figure $corner $name sram_clock_pins $srams $mean
  }
  if {[llength $ports]} {
    figure $corner $name port_registers $ports $mean
  }
}
