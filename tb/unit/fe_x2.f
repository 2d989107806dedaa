+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/frx_clock_gate.sv
rtl/frx_sym_in.sv
rtl/frx_hdr_dec.sv
rtl/frx_track.sv
tb/unit/fe_x2_tb.sv
