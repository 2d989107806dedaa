source /opt/signoff/sdc.tcl

set shift_period 40.0
set tester_share [expr {$shift_period / 2}]

# clocks
create_clock -name sym_clk -period $shift_period [get_ports sym_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports dfr_*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set sym_clock [at_mean_arrival sym_clk]
set cfg_clock [at_mean_arrival cfg_clk]

# sym_clk ports
set sym_inputs [get_ports {sym_rst_n sym_valid sym_sof sym_iq* ldpc_llr_ready ldpc_hard_valid ldpc_hard_sof ldpc_hard_eof ldpc_hard_modcod* ldpc_hard_data* dfr_ready bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm* scan_en test_mode {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]}}]
set sym_outputs [get_ports {ldpc_llr_valid ldpc_llr_sof ldpc_llr_eof ldpc_llr_modcod* ldpc_llr_data* ldpc_hard_ready dfr_valid dfr_sof dfr_eof dfr_pass dfr_modcod* dfr_data* bist_dout* {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]} {scan_out[5]} {scan_out[6]}}]
set_input_delay {*}$sym_clock -max $tester_share $sym_inputs
set_input_delay {*}$sym_clock -min 0.0 $sym_inputs
set_output_delay {*}$sym_clock -max $tester_share $sym_outputs
set_output_delay {*}$sym_clock -min 0.0 $sym_outputs

# cfg_clk ports
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* {scan_in[7]}}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* {scan_out[7]}}]
set_input_delay {*}$cfg_clock -max $tester_share $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max $tester_share $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# functional data still crosses the clocks through the scan flops' data inputs, which scan_en deselects,
# so what remains is bounded to one shift period and hold is not checked
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
