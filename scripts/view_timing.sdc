# CLOCKS
# Port delays are taken from the clock ports, not from the registers' mean arrival, so that the
# block's timing view and its netlist read the same constraint.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# LOADS
set_load 5 [all_outputs]
set_load 10 [get_ports {pt_out_data[*] pt_out_side[*]}]

# STREAMS AND CORE RESET
set stream_in [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay -clock clk -max 400 $stream_in
set_input_delay -clock clk -min 0 $stream_in
set_output_delay -clock clk -max 400 $stream_out
set_output_delay -clock clk -min 0 $stream_out

# PASS-THROUGH
set pass_in [get_ports {pt_in_data[*] pt_in_side[*]}]
set pass_out [get_ports {pt_out_data[*] pt_out_side[*]}]
set_input_delay -clock clk -max 450 $pass_in
set_input_delay -clock clk -min 0 $pass_in
set_output_delay -clock clk -max 500 $pass_out
set_output_delay -clock clk -min 0 $pass_out

# REGISTER PORT AND STATUS
set config_in [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set config_out [get_ports {cfg_ack cfg_rdata[*] status_*}]
set_input_delay -clock cfg_clk -max 2000 $config_in
set_input_delay -clock cfg_clk -min 0 $config_in
set_output_delay -clock cfg_clk -max 2000 $config_out
set_output_delay -clock cfg_clk -min 0 $config_out
