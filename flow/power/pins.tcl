read_db $::env(BUILD_DIR)/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PIN LIST
set pins [dict create]
set file [open $::env(PIN_LIST)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  switch -glob -- [lindex $fields 0] {
    "" - "#*" {}
    UNITS {
      set units [lindex $fields 1]
    }
    DIEAREA {
      set listed_die [lrange $fields 1 4]
    }
    PINS {
      set count [lindex $fields 1]
    }
    default {
      if {[llength $fields] != 8 || [dict exists $pins [lindex $fields 0]]} {
        error "cannot parse '$line' in $::env(PIN_LIST)"
      }
      dict set pins [lindex $fields 0] [lrange $fields 3 7]
    }
  }
}
close $file
if {![info exists units] || ![info exists listed_die] || ![info exists count]} {
  error "$::env(PIN_LIST) has no UNITS, DIEAREA or PINS line"
}
if {$count != [dict size $pins]} {
  error "$::env(PIN_LIST) lists [dict size $pins] pins, its PINS line says $count"
}

# DIE
if {$units != [$block getDbUnitsPerMicron]} {
  error "list in $units units per micron, database in [$block getDbUnitsPerMicron]"
}
set die [$block getDieArea]
set die_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$die_area ne $listed_die} {
  error "die area $die_area, list $listed_die"
}

# PINS
# Supply pins are left out, since the power grid draws them as its top straps.
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    error "pin $name is not in $::env(PIN_LIST)"
  }
  lassign [dict get $pins $name] layer_name x_low y_low x_high y_high
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name on unknown layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
  dict unset pins $name
  incr placed
}
if {[dict size $pins] > 0} {
  error "[dict size $pins] listed pins have no block terminal: [lrange [dict keys $pins] 0 9]"
}

write_db $::env(BUILD_DIR)/floorplan.odb
set report [open $::env(BUILD_DIR)/pins.rpt w]
puts $report "$placed pins placed FIRM from $::env(PIN_LIST)"
close $report
