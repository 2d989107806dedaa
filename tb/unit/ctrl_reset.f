+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/frx_clock_gate.sv
rtl/frx_gf_pkg.sv
rtl/frx_reset_sync.sv
rtl/frx_dint_rd.sv
rtl/frx_bch_syn.sv
rtl/frx_bch_out.sv
rtl/frx_bist.sv
tb/unit/ctrl_reset_tb.sv
