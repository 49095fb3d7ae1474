source [file dirname [info script]]/settings.tcl
load_stage $::env(BUILD_DIR)/scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are twice the stock pitch, so the pass-through keeps most of the M6 tracks over the SRAM row.
# M8 and M9 carry the supplies across the block; the block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# One more M6 pair along the core's north edge: the pitch leaves the top rows 9 um above the last strap, and
# without it the north ends of the SRAM channels drew their supply along a single M5 strap.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 200 -offset 127.5
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 21.6
set m7_offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
# One more M8 pair along the north edge: the regular pitch ends 18 um below the core's top, and the top rows
# of the SRAM channels would otherwise reach M8 along that much M7.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 200 -offset 125.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 6.0

# SRAM CHANNELS
# The channels hold the bank input registers, read-data muxes, SRAM clock gates and their hold buffers, the
# densest current in the block. A channel that no M7 pair of the regular pitch crosses draws its supply
# sideways along the M6 straps over the SRAMs, so it gets an M7 pair of its own down its middle, which joins
# every M6 and M8 strap across it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]]
set pair_width [expr {2 * $m7_width + $m7_spacing}]
foreach {west east} $srams {
  set channel_left [expr {double([[$west getBBox] xMax]) / $dbu + $sram_halo}]
  set channel_right [expr {double([[$east getBBox] xMin]) / $dbu - $sram_halo}]
  set crossed 0
  for {set x [expr {$core_left + $m7_offset}]} {$x < $channel_right} {set x [expr {$x + $m7_pitch}]} {
    if {$x >= $channel_left && $x + $pair_width <= $channel_right} {
      set crossed 1
    }
  }
  if {!$crossed} {
    set offset [expr {($channel_left + $channel_right - $pair_width) / 2 - $core_left}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch 250 -offset $offset
    puts [format "M7 pair down the channel of %s and %s at %.3f um" [$west getName] [$east getName] [expr {$core_left + $offset}]]
  }
}

# Via arrays above M6 need wider cut pitches than the defaults to meet the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The core's M5 straps cross the SRAMs' M4 supply pins. The core grid makes no vias inside a macro grid, so
# this grid joins M5 to M6 over the SRAMs as well.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/pdn.odb
