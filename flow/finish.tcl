source [file dirname [info script]]/settings.tcl
set ::clock_tree_built 1
load_scenes $::env(BUILD_DIR)/eco.odb

# FILL
# Every gap in the rows is filled, so the wells and rails run unbroken. Fill has no metal above M1's rails.
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches. The netlist leaves
# out the taps and fill, which have no signal pins.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $::env(BUILD_DIR)/final.v
write_sdc -mode func $::env(BUILD_DIR)/final.sdc
write_sdc -mode shift $::env(BUILD_DIR)/final_shift.sdc

# REPORTS
extract_for_timing $::env(BUILD_DIR)/final.spef
set report_file $::env(BUILD_DIR)/final.rpt
file delete $report_file
report_scenes $report_file
report_cell_classes $::env(BUILD_DIR)/final_cells.rpt
