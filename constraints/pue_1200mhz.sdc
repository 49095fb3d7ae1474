# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST MODE
# scan_en is held low in functional mode. It is also the test enable of every clock gate, so it is set
# before the clock arrivals are measured.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {pt_out_data[*] pt_out_side[*]}]

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Port delays count from the mean clock arrival at the registers, which is the clock source until the
# tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CORE RESET
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# INPUT STREAM
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# OUTPUT STREAM
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# PASS-THROUGH IN
set pass_in [get_ports {pt_in_data[*] pt_in_side[*]}]
set_input_delay {*}$core -max 450 $pass_in
set_input_delay {*}$core -min 0 $pass_in

# PASS-THROUGH OUT
set pass_out [get_ports {pt_out_data[*] pt_out_side[*]}]
set_output_delay {*}$core -max 500 $pass_out
set_output_delay {*}$core -min 0 $pass_out

# REGISTER PORT
set config_in [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config -max 2000 $config_in
set_input_delay {*}$config -min 0 $config_in
set_output_delay {*}$config -max 2000 $config_out
set_output_delay {*}$config -min 0 $config_out

# handshake registers
set request [get_cells {u_regs.request$*}]
set request_sync [get_cells {u_regs.request_synchronizer.*}]
set fields [get_cells {u_regs.request_we* u_regs.request_addr* u_regs.request_wdata*}]
set field_readers [get_cells {u_regs.req_* u_regs.start$* u_regs.clear$* u_regs.read_data*}]
set acknowledge [get_cells {u_regs.core_ack*}]
set acknowledge_sync [get_cells {u_regs.ack_synchronizer.*}]
set read_data [get_cells {u_regs.read_data*}]
set read_capture [get_cells {u_regs.cfg_rdata*}]

# The request flop reaches the core synchronizer at any phase of clk. One core period bounds the path,
# so that it takes at most a cycle from the synchronizer's settling time. No hold check across the crossing.
set_max_delay 833 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# The captured fields are loaded with the request flop and held until the acknowledge has fallen. The core
# reads them two or more core cycles after the request reaches its synchronizer, so one core period keeps
# them ahead of it. No hold check across the crossing.
set_max_delay 833 -ignore_clock_latency -from $fields -to $field_readers
set_false_path -hold -from $fields -to $field_readers

# The core acknowledge reaches the cfg synchronizer at any phase of cfg_clk. One cfg period bounds the
# path. No hold check across the crossing.
set_max_delay 5000 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The held read data is loaded at the edge that raises the acknowledge, and cfg_rdata captures it two or
# more cfg cycles later, so one cfg period keeps it ahead. No hold check across the crossing.
set_max_delay 5000 -ignore_clock_latency -from $read_data -to $read_capture
set_false_path -hold -from $read_data -to $read_capture

# The flush level after a cfg reset reaches the core synchronizer at any phase of clk, and the core's flush
# acknowledge reaches the cfg synchronizer at any phase of cfg_clk. Each is a level held until the other side
# has answered it, so one period of the receiving clock bounds the path. No hold check across the crossing.
set flush [get_cells {u_regs.flush$*}]
set flush_sync [get_cells {u_regs.flush_synchronizer.*}]
set flush_acknowledge [get_cells {u_regs.core_flush_ack*}]
set flush_acknowledge_sync [get_cells {u_regs.flush_ack_synchronizer.*}]
set_max_delay 833 -ignore_clock_latency -from $flush -to $flush_sync
set_false_path -hold -from $flush -to $flush_sync
set_max_delay 5000 -ignore_clock_latency -from $flush_acknowledge -to $flush_acknowledge_sync
set_false_path -hold -from $flush_acknowledge -to $flush_acknowledge_sync

# The registered core reset reaches the cfg synchronizer at any phase of cfg_clk. It only gives the flush
# a value while both resets are held for sixteen cycles of the slower clock (Interface, Resets), so one
# cfg period bounds the path. No hold check across the crossing.
set core_reset [get_cells {reset$*}]
set core_reset_sync [get_cells {u_regs.core_reset_synchronizer.*}]
set_max_delay 5000 -ignore_clock_latency -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync

# STATUS
set_output_delay {*}$config -max 2000 [get_ports status_*]
set_output_delay {*}$config -min 0 [get_ports status_*]

# status flags and their synchronizers
set status_flags [get_cells {u_seq.busy$* u_seq.done$* u_seq.small_seen$*}]
set status_sync [get_cells {u_regs.busy_synchronizer.* u_regs.done_synchronizer.* u_regs.small_pivot_synchronizer.*}]

# Each status flag is a level that its own synchronizer samples at any phase of cfg_clk. One cfg period
# bounds the path. No hold check across the crossing.
set_max_delay 5000 -ignore_clock_latency -from $status_flags -to $status_sync
set_false_path -hold -from $status_flags -to $status_sync

# SCAN
set_input_delay {*}$core -max 400 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Each chain stays in one clock domain, so a scan port is timed against the clock of the chain it meets.
# Before the chains are stitched the ports meet no register and take clk.
set config_registers [lmap cell [all_registers -cells -clock cfg_clk] {get_full_name $cell}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set input [expr {[get_property $port direction] eq "input"}]
  if {$input} {
    set chain [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set chain [get_fanin -to $port -startpoints_only -only_cells]
  }
  set outside $core
  foreach cell $chain {
    if {[get_full_name $cell] in $config_registers} {
      set outside $config
    }
  }
  if {$input} {
    set_input_delay {*}$outside -max 400 $port
    set_input_delay {*}$outside -min 0 $port
  } else {
    set_output_delay {*}$outside -max 400 $port
    set_output_delay {*}$outside -min 0 $port
  }
}
