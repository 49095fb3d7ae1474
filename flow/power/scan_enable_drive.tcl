read_db $::env(BUILD_DIR)/stitch.odb

# SCAN ENABLE TREE DRIVERS
# The buffers of the scan_en tree that drive other tree buffers carry nets across half the die. On one of
# them sign-off's extraction read 0.323 ns of slew at SS in run r21, over the limit of 0.32 ns, where the
# flow's own extraction stayed inside its margin. Those buffers are taken from BUFx4 to BUFx8; scan_en
# holds still in functional mode, so they add no power there.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_enable_\d+_\d+_buffer$} [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set drives_tree 0
  foreach load $loads {
    if {[regexp {^scan_enable_\d+_\d+_buffer$} [$load getName]]} {
      set drives_tree 1
    }
  }
  if {!$drives_tree} continue
  $inst swapMaster $strong
  incr resized
}
if {$resized == 0} {
  error "no scan_en tree buffer drives another one"
}
puts "scan_en tree buffers driving the tree, now BUFx8: $resized"

write_db $::env(BUILD_DIR)/stitch.odb
