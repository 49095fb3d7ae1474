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
