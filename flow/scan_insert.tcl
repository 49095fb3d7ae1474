read_db $::env(BUILD_DIR)/floorplan.odb

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold, which also has only QN. The new cell keeps
# the name and the placement group, so registers still pair with the netlist of synthesis.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavor]} {
    error "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$size$flavor] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
}
puts "scan flops: [llength $flops]"

write_db $::env(BUILD_DIR)/scan.odb
