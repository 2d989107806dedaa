create_clock -name clk -period 40.0 [get_ports clk]
set_case_analysis 0 [get_ports enable]
set_input_delay -clock clk 20.0 [get_ports enable]
set_output_delay -clock clk 20.0 [get_ports {q r}]
