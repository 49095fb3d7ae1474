source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 0
load_scenes $::env(BUILD_DIR)/place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCK GATES
# Each SRAM's gate stands beside the macro's clock pin and is sized for the pin's 25 fF. The tree builder takes
# the pin behind the gate as a sink of the register tree and balances it with the registers.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [[$gate getMaster] getName], not by a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]

  set pin [$clock_pin getBBox]
  set macro [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  if {abs([$pin xMax] - [$macro xMax]) < abs([$pin xMin] - [$macro xMin])} {
    set gate_x [expr {[$macro xMax] + $halo}]
  } else {
    set gate_x [expr {[$macro xMin] - $halo - [[$gate getMaster] getWidth]}]
  }
  set gate_y [expr {([$pin yMin] + [$pin yMax] - [[$gate getMaster] getHeight]) / 2}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
}
detailed_placement

# CLOCK TREES
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$::env(CTS_ARGS)
report_cts -out_file $::env(BUILD_DIR)/cts_tree.rpt

# LEAF BUFFERS IN THE PASS-THROUGH COLUMNS
# The tree's cells join no placement group, so the leaf buffers of the column registers land outside the
# columns, tens of microns from their loads. Such a buffer joins its loads' group and moves to their middle.
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst getFirstOutput] getNet]
  if {[$output getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set groups [lsort -unique [lmap load $loads {$load getGroup}]]
  if {[llength $groups] != 1 || $groups eq "NULL"} continue
  set xs [lmap load $loads {lindex [$load getLocation] 0}]
  set ys [lmap load $loads {lindex [$load getLocation] 1}]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $groups addInst $inst
}
detailed_placement

# PROPAGATED CLOCKS
set ::clock_tree_built 1
foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
  read_sdc -mode $mode $sdc
}
set_mode func
estimate_parasitics -placement

# TIMING REPAIR
# Both modes at SS and FF, with a further hold margin at the SRAM inputs.
sram_hold_margin on
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
sram_hold_margin off

# PORT BUFFERS
# A port whose net still meets logic, with no buffer or inverter between, gets a buffer of its own at the pin.
# Hold repair has put buffers on most inputs already, and the clocks and scan_en have their trees.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set logic [lmap iterm [$net getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $logic]} continue
  set pin [$bterm getBBox]
  set location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -location $location \
    -buffer_name port_buffer -net_name port_net
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_file $::env(BUILD_DIR)/cts.rpt
file delete $report_file
report_scenes $report_file
report_cell_classes $::env(BUILD_DIR)/cts_cells.rpt

write_db $::env(BUILD_DIR)/cts.odb
