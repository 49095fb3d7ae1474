source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(CHECK_DEF)
set failures {}
proc fail {text} {
  lappend ::failures $text
}

# SELF TEST
# A copy of the placed DEF with pt_out_data[0] moved onto the west edge must fail the check.
if {[info exists ::env(CHECK_TEST)]} {
  set test_dir [file dirname $::env(CHECK_TEST)]
  file mkdir $test_dir
  set text [read [set channel [open $def_file]]]
  close $channel
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top
  set pin_pattern {(- pt_out_data\[0\] [^;]*?LAYER \S+ \( (-?\d+) [^;]*?(?:PLACED|FIXED) \( )-?\d+ (-?\d+ \))}
  if {![regexp $pin_pattern $text -> head shape_left tail]} {
    puts "FAIL: self test found no pt_out_data\[0\] in $def_file"
    exit 1
  }
  regsub $pin_pattern $text "\\1[expr {$die_left - $shape_left}] \\3" text
  set channel [open $::env(CHECK_TEST) w]
  puts -nonewline $channel $text
  close $channel

  set status [catch {exec env -u CHECK_TEST CHECK_DEF=$::env(CHECK_TEST) [info nameofexecutable] -no_init -exit [info script] 2>@1} output]
  puts $output
  if {$status == 0 || ![string match {*pt_out_data?0? is on the left edge*} $output]} {
    puts "FAIL: the check passed a DEF with a pin on the wrong edge"
    exit 1
  }
  puts "self test: the check failed on the moved pin, as it must"
  exit 0
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
  expr {double($value) / $::dbu}
}

# UTILIZATION
# Fill counts as free space, so the check reads the same on a placed and on a finished DEF.
set core [$block getCoreArea]
set used_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used_area / $core_area}]
if {$utilization < $core_utilization - 0.005 || $utilization > $placed_utilization_max} {
  fail [format "utilization %.3f is outside %.3f to %.3f" $utilization $core_utilization $placed_utilization_max]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.05} {
  fail [format "core aspect %.3f is not %.2f" $aspect $core_aspect]
}

# SRAM ROW
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[llength $srams] != 6} {
  fail "[llength $srams] SRAMs, not 6"
}
set by_x [lsort -integer -index 0 [lmap sram $srams {list [[$sram getBBox] xMin] $sram}]]
set expected MY
set west_edge ""
foreach entry $by_x {
  set sram [lindex $entry 1]
  set box [$sram getBBox]
  if {[$sram getOrient] ne $expected} {
    fail "[$sram getName] is [$sram getOrient], not $expected"
  }
  if {[microns [expr {[$core yMax] - [$box yMax]}]] >= $row_height || [$box yMax] > [$core yMax]} {
    fail "[$sram getName] is not against the north edge of the core"
  }
  if {$expected eq "R0"} {
    set channel [microns [expr {[$box xMin] - $west_edge}]]
    if {abs($channel - $sram_channel) > 0.1} {
      fail [format "channel of %.3f um before %s, not %.1f" $channel [$sram getName] $sram_channel]
    }
  }
  set west_edge [$box xMax]
  set expected [expr {$expected eq "MY" ? "R0" : "MY"}]
}

# KEEP-OUTS
set halo [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [lindex $keep_out 0] && [$cell xMin] < [lindex $keep_out 2]
        && [$cell yMax] > [lindex $keep_out 1] && [$cell yMin] < [lindex $keep_out 3]} {
      fail "[$inst getName] lies in the keep-out of [$sram getName]"
    }
  }
}

# REGIONS
# Cell area over row area in the regions that the SRAM row leaves, for the record; utilization above is the target.
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap sram $srams {[$sram getBBox] yMin}]] - $halo}]
set row_west [expr {[[[lindex $by_x 0 1] getBBox] xMin] - $halo}]
set row_east [expr {[[[lindex $by_x end 1] getBBox] xMax] + $halo}]
set regions [list \
  south [list [$core xMin] [$core yMin] [$core xMax] $row_bottom] \
  west [list [$core xMin] $row_bottom $row_west [$core yMax]] \
  channels [list $row_west $row_bottom $row_east [$core yMax]] \
  northeast [list $row_east $row_bottom [$core xMax] [$core yMax]]]
proc overlap {box region} {
  lassign $region x1 y1 x2 y2
  set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}
foreach {name region} $regions {
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox] $region]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match FILLER* [[$inst getMaster] getName]]} {
      set cell_area [expr {$cell_area + [overlap [$inst getBBox] $region]}]
    }
  }
  puts [format "region %-10s %8.1f um2 of rows, utilization %.3f" $name [expr {$row_area / $dbu / $dbu}] [expr {$cell_area / max($row_area, 1.0)}]]
}

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge left }
  if {[$box xMax] == [$die xMax]} { set edge right }
  if {[$box yMin] == [$die yMin]} { set edge bottom }
  if {[$box yMax] == [$die yMax]} { set edge top }
  set planned ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    fail "$name has no planned edge"
  } elseif {$edge ne $planned} {
    fail "$name is on the [expr {$edge eq "" ? "inside" : "$edge edge"}], not on the $planned edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < 1 || $level > 7} {
        fail "$name has a pin shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
foreach range [list $signal_layers $clock_layers] {
  foreach layer $range {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 7} {
      fail "signal routing reaches $layer"
    }
  }
}
# The database's wires have no shape list in Tcl, so the routed layers are read from the DEF's NETS section.
set channel [open $def_file]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
  set routed_layers {}
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) +(\S+)} [string range $text $start $end]] {
    dict incr routed_layers $layer
  }
  dict for {layer count} $routed_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 1 || $level > 7} {
      fail "$count signal wire segments on $layer"
    }
  }
}
unset text

# SCAN CHAINS
# Chains are traced from each scan_in through the scan input and QN of every register, past any buffers or
# inverters that repair put on the way, to a scan_out of the same index.
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc next_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stops [list register $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet]]
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set visited [dict create]
set chain_count 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  incr chain_count
  set domains {}
  set length 0
  set net [$scan_in getNet]
  while 1 {
    set stops [expr {$net eq "NULL" ? {} : [next_stops $net]}]
    if {[llength $stops] != 1} {
      fail "chain $index branches or breaks after $length registers"
      break
    }
    lassign [lindex $stops 0] kind flop
    if {$kind eq "port"} {
      if {$flop ne "scan_out\[$index\]"} {
        fail "chain $index ends at $flop"
      }
      break
    }
    if {[dict exists $visited [$flop getName]]} {
      fail "chain $index loops back at [$flop getName]"
      break
    }
    dict set visited [$flop getName] $index
    lappend domains [clock_port [[$flop findITerm CLK] getNet]]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    fail "chain $index mixes registers of [join $domains { and }]"
  }
  puts [format "chain %2d: %5d registers on %s" $index $length [join $domains ,]]
}
if {$chain_count != $scan_chains} {
  fail "$chain_count scan chains, not $scan_chains"
}
if {[dict size $visited] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $visited]}] scan registers are on no chain"
}

# VERDICT
puts [format "utilization %.3f, core %.3f x %.3f um, %d SRAMs, %d chains" $utilization [microns [$core dx]] [microns [$core dy]] [llength $srams] $chain_count]
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "floorplan check passed"
exit 0
