source [file dirname [info script]]/settings.tcl
load_stage $::env(BUILD_DIR)/global_place.odb

set block [ord::get_db_block]

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin reaches back through buffers and clock gates.
proc clock_port {net} {
  while {[$net getBTerms] eq ""} {
    set driver [[$net getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A register whose data comes, through a few gates, from a register of the other clock is the first stage of a
# synchronizer, or data qualified by one. A chain must not end on it, or its output port would leave the crossing.
proc launch_domains {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return [list $::domain([$inst getName])]
  }
  if {$depth == 0} {
    return {}
  }
  set domains {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend domains {*}[launch_domains [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $domains]
}

set flops [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach flop $flops {
  set domain([$flop getName]) [clock_port [[$flop findITerm CLK] getNet]]
}
foreach flop $flops {
  set name [$flop getName]
  set others [lsearch -all -inline -not [launch_domains [[$flop findITerm D] getNet] 4] $domain($name)]
  set first_stage($name) [expr {[llength $others] > 0}]
}

# CHAIN PARTITION
# The cfg_clk registers get chains of their own, in proportion to their count. Each group is cut into strips by x,
# and each strip's chain runs north along its west half and back south along its east half, so it starts and
# ends near the south edge, where the scan ports are.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_flops {}
set cfg_flops {}
foreach flop $flops {
  switch $domain([$flop getName]) {
    clk { lappend core_flops $flop }
    cfg_clk { lappend cfg_flops $flop }
    default { error "[$flop getName] is clocked by $domain([$flop getName])" }
  }
}
set cfg_chains [expr {max(1, round($scan_chains * double([llength $cfg_flops]) / [llength $flops]))}]
set core_chains [expr {$scan_chains - $cfg_chains}]

set by_y {apply {{a b} {expr {[lindex [center $a] 1] - [lindex [center $b] 1]}}}}
set chains {}
foreach {group count} [list $core_flops $core_chains $cfg_flops $cfg_chains] {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $group]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * [llength $by_x] / $count}]
    set last [expr {($strip + 1) * [llength $by_x] / $count - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -command $by_y [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -decreasing -command $by_y [lrange $members $half end]]
    set chain [concat $north $south]

    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap > 0 && $first_stage([[lindex $chain $swap] getName])} {
      incr swap -1
    }
    set moved [lindex $chain $swap]
    set chain [lreplace [lreplace $chain $swap $swap [lindex $chain $end]] $end $end $moved]
    if {$first_stage([$moved getName])} {
      error "every register of chain [llength $chains] is fed from the other clock"
    }
    lappend chains $chain
  }
}

# STITCHING
# scan_out comes from constant drivers in the netlist; those are removed once the ports are taken over.
set dropped_nets {}
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  lappend dropped_nets [[$scan_out getNet] getName]
  $scan_out disconnect
  $scan_out connect $net
  incr index
}

while {[llength $dropped_nets]} {
  set net [$block findNet [lindex $dropped_nets 0]]
  set dropped_nets [lrange $dropped_nets 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dropped_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# SCAN ENABLE TREE
# The scan_en loads are split by place into groups of at most scan_enable_fanout, each under a buffer at its
# middle; the buffers are grouped again until the port drives no more than that.
set scan_enable_fanout 16
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_place [lrange $sorted $half end] $size]
}

set scan_enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set level 0
while {[llength [$scan_enable getITerms]] > $scan_enable_fanout} {
  set count 0
  foreach group [split_by_place [$scan_enable getITerms] $scan_enable_fanout] {
    # buffer and net take different names, or the written netlist has a cell and a wire of one name
    set name scan_enable_${level}_$count
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    set places [lmap iterm $group {center [$iterm getInst]}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
      [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  incr level
}

# PINS AND REPORT
place_pins_by_edge

set report [open $::env(BUILD_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $index $domain([$head getName]) [llength $chain] [$head getName] [$tail getName]]
  incr index
}
set first_stages [llength [lsearch -all [array get first_stage] 1]]
puts $report "registers fed from the other clock: $first_stages, none of them at the end of a chain"
puts $report "scan_en tree: $level levels of BUFx4, at most $scan_enable_fanout loads each"
close $report

write_db $::env(BUILD_DIR)/stitch.odb
