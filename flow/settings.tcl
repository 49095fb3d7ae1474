# FLOORPLAN
set core_utilization 0.53       ;# standard cells and SRAMs over the core, from the synthesized area
set core_aspect 1.6             ;# width over height
set core_margin 1.08            ;# die edge to core edge
set sram_master fakeram_256x128
set sram_channel 12.0           ;# between the pin edges of a pair
set sram_halo 2.0
set west_column 15.0            ;# pass-through stage 1 and stream slices
set east_column 12.0            ;# pass-through stage 2

# PINS
set pin_edges {
  left   {s_axis_* m_axis_* pt_in_* clk rst_n}
  right  {pt_out_*}
  bottom {cfg_* status_* scan_*}
}

# Streams below the SRAM row on the west edge, pass-through in and out beside the row, so the bus crosses it on M6.
proc place_pins_by_edge {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set row_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set split [expr {double($row_bottom) / $dbu - $::sram_halo}]
  set bottom [expr {double([$core yMin]) / $dbu}]
  set top [expr {double([$core yMax]) / $dbu}]
  set_io_pin_constraint -pin_names [lmap port [get_ports {s_axis_* m_axis_* clk rst_n}] {get_name $port}] -region left:$bottom-$split
  set_io_pin_constraint -pin_names [lmap port [get_ports {pt_in_*}] {get_name $port}] -region left:$split-$top
  set_io_pin_constraint -pin_names [lmap port [get_ports {pt_out_*}] {get_name $port}] -region right:$split-$top
  set_io_pin_constraint -pin_names [lmap port [get_ports {cfg_* status_* scan_*}] {get_name $port}] -region bottom:*
  place_pins -hor_layers {M4 M6} -ver_layers M5
}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set routing_adjustment 0.25     ;# share of each layer's tracks held back from global routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} ;# one of each width in every threshold flavor

# SCAN
set scan_chains 16

# PLACEMENT
set placement_density 0.62
set placed_utilization_max 0.72 ;# cells, taps and SRAMs over the core after repair

# LOADING
# Each stage after the floorplan starts from the database of the one before. Repair may use the cells that
# synthesis may use, and never a clock gate.
set dont_use_cells {*x1p* *xp* DFFHQx4* ICG*}
proc load_stage {database} {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run, not at the platform's average clock wire.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# The limits on the tree's skew and on the slew at register pins are options of the tool's tree builder, in
# CTS_ARGS of the make include.
set clock_cluster_diameter 20   ;# um, the span of the registers on one leaf net
set sram_clock_gate ICGx4_ASAP7_75t_R ;# drives the 25 fF SRAM clock pin
set port_buffer BUFx4_ASAP7_75t_R ;# the constraints' 5 and 10 fF loads and the register port's long wires

# TIMING REPAIR
set setup_margin 10             ;# ps at the clock tree, for the routed wires still to come
set routed_setup_margin 5       ;# ps at global route
set hold_margin 10              ;# ps, for the change from estimated to extracted wires
set routed_hold_margin 5        ;# ps on extracted wires, for sign-off's own extraction
set sram_hold_margin 10         ;# ps more at the SRAM inputs before routing, against the estimates' error
set hold_uncertainty 8          ;# ps, as the constraints set it
set electrical_margin 5         ;# percent of each slew and capacitance limit kept in hand on routed wires
set routed_repair_rounds 3      ;# most rounds of repair and routing on extracted wires

# Hold into the SRAMs is repaired with a further margin until the wires are extracted, by a larger hold
# uncertainty at their clock pins in both modes, for the repair only.
proc sram_hold_margin {state} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == clk"]
  foreach mode {func shift} {
    set_mode $mode
    if {$state eq "on"} {
      set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] $pins
    } else {
      unset_clock_uncertainty -hold $pins
    }
  }
  set_mode func
}

# SCENES
# The clock tree and routing stages time both modes at SS and FF in one session.
proc load_scenes {database} {
  foreach library [concat $::env(LIB_FILES) $::env(LIB_FILES_FAST)] {
    read_liberty $library
  }
  read_db $database
  foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(LIB_FILES_FAST)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# EXTRACTION
# Extracted parasitics reach the timer through a SPEF file, for every scene.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# REPORTS
# Worst slack and total negative slack of setup and hold, in each scene.
proc report_scenes {report_file} {
  set report [open $report_file a]
  puts $report [format "%-12s %12s %14s %12s %14s" scene setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set figures {}
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format slack_only}
      set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
      if {![llength $slacks]} {
        error "no slack for $side paths in scene $scene"
      }
      lappend figures [tcl::mathfunc::min {*}$slacks]
      lappend figures [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]}]
    }
    puts $report [format "%-12s %12.1f %14.1f %12.1f %14.1f" $scene {*}$figures]
  }
  puts $report [format "pins over a limit in some scene: slew %d, capacitance %d, fanout %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  close $report
}

# Cells and area by class, and the share of each threshold flavor.
proc report_cell_classes {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set classes {flops 0 combinational 0 buffers 0 clock_buffers 0 clock_gates 0 taps 0 fill 0 macros 0}
  set areas $classes
  set flavors {LVT 0 RVT 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
      dict incr flavors ${flavor}VT
    }
    switch -glob $name {
      SDF* - DFF* { set class flops }
      ICG* { set class clock_gates }
      TAPCELL* { set class taps }
      FILLER* - DECAP* { set class fill }
      BUF* - INV* - HB* {
        set output [[$inst getFirstOutput] getNet]
        set class [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK" ? "clock_buffers" : "buffers"}]
      }
      default { set class [expr {[$master isBlock] ? "macros" : "combinational"}] }
    }
    dict incr classes $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used_area [expr {[tcl::mathop::+ {*}[dict values $areas]] - [dict get $areas fill]}]
  set report [open $report_file w]
  puts $report [format "%-14s %8s %12s" class cells area_um2]
  foreach class [dict keys $classes] {
    puts $report [format "%-14s %8d %12.1f" $class [dict get $classes $class] [dict get $areas $class]]
  }
  set placed [expr {[tcl::mathop::+ {*}[dict values $classes]] - [dict get $classes taps] - [dict get $classes fill] - [dict get $classes macros]}]
  puts $report [format "%-14s %8d" placed_cells $placed]
  puts $report [format "utilization %.3f of %.1f um2" [expr {$used_area / $core_area}] $core_area]
  set standard_cells [tcl::mathop::+ {*}[dict values $flavors]]
  dict for {flavor count} $flavors {
    puts $report [format "%-14s %8d %11.1f%%" $flavor $count [expr {100.0 * $count / $standard_cells}]]
  }
  close $report
}
