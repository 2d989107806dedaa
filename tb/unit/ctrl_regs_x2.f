+define+FUNCTIONAL
-GLANES=2
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/frx_clock_gate.sv
rtl/frx_sync.sv
rtl/frx_reset_sync.sv
rtl/frx_version_ties.sv
rtl/frx_regs.sv
tb/unit/ctrl_regs_tb.sv
