+define+FUNCTIONAL
-GLANES=2
+vectors=build/dint_x2
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/frx_clock_gate.sv
rtl/frx_sram_512x64.sv
rtl/frx_dint_wr.sv
rtl/frx_llr_fifo.sv
rtl/frx_dint_rd.sv
rtl/frx_dint_ctl.sv
tb/unit/dint_tb.sv
