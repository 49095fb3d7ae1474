# Worst setup path to every endpoint of a routed design, on sign-off's extracted wires at one corner, for
# a stage-by-stage reading of the timing against another clock period.
set libraries $::env(LIB_FILES)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set out $::env(TIMING_OUT)

# ENDPOINTS
# One line an endpoint: slack, start and end, worst first.
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format summary \
  -unique_paths_to_endpoint > $out/endpoints.txt

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $out/worst.rpt

# SRAM OUTPUTS
# The worst path from each SRAM's read data to each of its consumers.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
foreach macro $macros {
  set name [get_full_name $macro]
  report_checks -path_delay max -through [get_pins $name/rd_out*] -group_path_count 1 -endpoint_path_count 1 \
    -digits 1 >> $out/sram_outputs.rpt
}
# Release 1.3's output stream holds its slots behind the output register in a ring.
foreach consumer {u_bank_xbar.upd_word* u_colscale.raw* u_stream_out.slot_data* u_stream_out.ring_data*} {
  set registers [get_cells -quiet $consumer]
  if {$registers eq ""} {
    continue
  }
  report_checks -path_delay max -through [get_pins -hierarchical */rd_out*] -to $registers \
    -group_path_count 1 -endpoint_path_count 1 -digits 1 >> $out/sram_consumers.rpt
}
# SRAM INPUTS
report_checks -path_delay max -to [get_pins -hierarchical */*_in*] -group_path_count 3 -endpoint_path_count 1 \
  -digits 1 > $out/sram_inputs.rpt
report_tns > $out/tns.txt
report_wns >> $out/tns.txt

# STAGES
# The worst path between two register groups, one pair a line of the file in TIMING_PAIRS (two regular
# expressions on cell names), for the split into clock, logic and setup.
if {[info exists ::env(TIMING_PAIRS)]} {
  set cells [get_cells *]
  set names [lmap cell $cells {get_full_name $cell}]
  close [open $out/stages.rpt w]
  foreach line [split [string trim [read [open $::env(TIMING_PAIRS)]]] \n] {
    lassign $line from to
    set starts {}
    set ends {}
    foreach cell $cells name $names {
      if {[regexp "^$from" $name]} { lappend starts $cell }
      if {[regexp "^$to" $name]} { lappend ends $cell }
    }
    if {$starts eq {} || $ends eq {}} {
      error "no register matches $from or $to"
    }
    set report [open $out/stages.rpt a]
    puts $report "STAGE $from -> $to"
    close $report
    report_checks -path_delay max -from $starts -to $ends -digits 1 -format full >> $out/stages.rpt
  }
}
