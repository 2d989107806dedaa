create_clock -name sym_clk -period 2.0 [get_ports sym_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_groups -asynchronous -group sym_clk -group cfg_clk
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock sym_clk 0.0 [get_ports {d sym_rst_n}]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
set_output_delay -clock sym_clk 0.0 [get_ports {q[0]}]
set_output_delay -clock cfg_clk 0.0 [get_ports {q[1]}]
