read_db $::env(BUILD_DIR)/scan.odb

# TEST ENABLES OF THE INFERRED GATES
# Synthesis ties the test enable of each gate that it infers to a tie-low cell. Every such pin moves to
# scan_en, so each gate passes the clock while the chains shift, as the wrappers' gates do. Tie cells left
# without loads are removed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_enable} continue
  if {$net eq "NULL"} {
    error "[$inst getName] has an open test enable"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    error "the test enable of [$inst getName] is driven by neither scan_en nor a tie-low cell"
  }
  lappend ties [$driver getInst]
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
if {$gates == 0} {
  error "no inferred clock gate found"
}

set removed 0
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr removed
}
puts "inferred clock gates on scan_en: $gates, tie cells removed: $removed"

write_db $::env(BUILD_DIR)/scan.odb
