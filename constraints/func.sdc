source /opt/signoff/sdc.tcl

# the grade's symbol clock period comes from the flow's make or the grade's sign-off configuration
set sym_period $::env(SYM_PERIOD)
set cfg_period 40.0

# clocks
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan stays idle in functional mode, so shift paths and the reset bypass are left to the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# symbols
set symbol_inputs [get_ports {sym_valid sym_sof sym_iq*}]
set_input_delay {*}$sym_clock -max 3.4 $symbol_inputs
set_input_delay {*}$sym_clock -min 0.0 $symbol_inputs

# llrs and hard bits to and from the ldpc core
set ldpc_inputs [get_ports {ldpc_llr_ready ldpc_hard_valid ldpc_hard_sof ldpc_hard_eof ldpc_hard_modcod* ldpc_hard_data*}]
set ldpc_outputs [get_ports {ldpc_llr_valid ldpc_llr_sof ldpc_llr_eof ldpc_llr_modcod* ldpc_llr_data* ldpc_hard_ready}]
set_input_delay {*}$sym_clock -max 3.8 $ldpc_inputs
set_input_delay {*}$sym_clock -min 0.0 $ldpc_inputs
set_output_delay {*}$sym_clock -max 3.8 $ldpc_outputs
set_output_delay {*}$sym_clock -min 0.0 $ldpc_outputs

# deframer
set dfr_outputs [get_ports {dfr_valid dfr_sof dfr_eof dfr_pass dfr_modcod* dfr_data*}]
set_input_delay {*}$sym_clock -max 4.2 [get_ports dfr_ready]
set_input_delay {*}$sym_clock -min 0.0 [get_ports dfr_ready]
set_output_delay {*}$sym_clock -max 4.2 $dfr_outputs
set_output_delay {*}$sym_clock -min 0.0 $dfr_outputs

# sram bist
set bist_inputs [get_ports {bist_en bist_sel* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$sym_clock -max 4.2 $bist_inputs
set_input_delay {*}$sym_clock -min 0.0 $bist_inputs
set_output_delay {*}$sym_clock -max 4.2 [get_ports bist_dout*]
set_output_delay {*}$sym_clock -min 0.0 [get_ports bist_dout*]

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_clock -max 20.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 20.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# scan ports carry nothing here, but a stitched chain ends on a functional flop, so its output keeps the tester's half period
set_input_delay {*}$sym_clock -max [expr {$sym_period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$sym_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$sym_clock -max [expr {$sym_period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$sym_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$cfg_clock -max [expr {$cfg_period / 2}] [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max [expr {$cfg_period / 2}] [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay -clock sym_clk 0.0 [get_ports sym_rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]

# reset pins are asynchronous to both clocks and reach only the first stage of their own synchronizer,
# so their delay is bounded to the synchronizer beside the pin and hold is not checked
set_max_delay -ignore_clock_latency 3.0 -from [get_ports {sym_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {sym_rst_n cfg_rst_n}]

# configuration and status cross between the asynchronous clocks through two-flop synchronizers and held data,
# so each path is bounded to one symbol clock period and hold is not checked
set_max_delay -ignore_clock_latency $sym_period -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks sym_clk]
set_max_delay -ignore_clock_latency $sym_period -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks cfg_clk]
