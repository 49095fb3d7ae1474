source [file dirname [info script]]/settings.tcl

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

# CORE SIZE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
set srams [lmap name [lsort -dictionary [lmap inst $srams {$inst getName}]] {$block findInst $name}]

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$cell_area / $core_utilization}]
set derived_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set derived_width [expr {$site_width * round($core_area / $derived_height / $site_width)}]

# FROZEN OUTLINE
# Set at RTL freeze from the frozen RTL's synthesized area by the rule above. The outline does not follow the
# netlist after that; the report gives the derived size beside it.
set core_width 208.224
set core_height 130.140
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM ROW
# Pairs stand along the north edge from the west column on. The fakeram pins are all on the macro's west edge,
# so the west macro of a pair is mirrored (MY) and both pin edges face the channel between them.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_y [expr {$core_margin + $row_height * floor(($core_height - $sram_height) / $row_height)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set x [expr {$core_margin + $west_column}]
foreach {west east} $srams {
  place_macro -macro_name [$west getName] -location [list $x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $sram_channel}] $sram_y] -orientation R0
  set x [expr {$x + $pair_width + $sram_halo}]
}
foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# PASS-THROUGH COLUMNS
# Stage 1 stands in the west column beside pt_in and stage 2 in the east column beside pt_out, so the bus
# crosses the SRAM row on M6 from register to register. Stage 1 registers load straight from pt_in; stage 2
# registers drive pt_out through one inverter, since the flops have only QN.
set row_bottom [expr {$sram_y - $sram_halo}]
set stage_in {}
set stage_out {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match pt_in_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[string match DFF* [[[$iterm getInst] getMaster] getName]]} {
        lappend stage_in [$iterm getInst]
      }
    }
  }
  if {[string match pt_out_* [$bterm getName]]} {
    set driver [[$net getFirstOutput] getInst]
    while {![string match DFF* [[$driver getMaster] getName]]} {
      set driver [[[$driver findITerm A] getNet] getFirstOutput]
      set driver [$driver getInst]
    }
    lappend stage_out $driver
  }
}
if {[llength $stage_in] != 528 || [llength $stage_out] != 528} {
  error "pass-through stages of [llength $stage_in] and [llength $stage_out] registers, not 528"
}

set core_left [expr {$core_margin * $dbu}]
set core_right [expr {($core_margin + $core_width) * $dbu}]
set core_top [expr {($core_margin + $core_height) * $dbu}]
foreach {name members x_low x_high} [list \
    pass_in $stage_in $core_left [expr {$core_left + ($west_column - $sram_halo) * $dbu}] \
    pass_out $stage_out [expr {$core_right - $east_column * $dbu}] $core_right] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low)}] [expr {round($row_bottom * $dbu)}] [expr {round($x_high)}] [expr {round($core_top)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# TAPS
# The halo cuts the rows around each SRAM, which keeps cells out of it.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# PINS
place_pins_by_edge

# REPORT
set report [open $::env(BUILD_DIR)/floorplan.rpt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cell area %.1f um2, starting utilization %.3f" $cell_area [expr {$cell_area / ($core_width * $core_height)}]]
puts $report [format "core derived from this netlist %.3f x %.3f um" $derived_width $derived_height]
foreach sram $srams {
  set box [$sram getBBox]
  puts $report [format "%-40s %-3s %9.3f %9.3f" [$sram getName] [$sram getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set die [$block getDieArea]
set edges {left 0 right 0 bottom 0 top 0}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  foreach {edge hit} [list left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
                           bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]] {
    if {$hit} {
      dict incr edges $edge
    }
  }
}
puts $report "pins by edge: $edges"
close $report

write_db $::env(BUILD_DIR)/floorplan.odb
