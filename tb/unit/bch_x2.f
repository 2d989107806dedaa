+define+FUNCTIONAL
-GLANES=2
+vectors=build/bch_x2
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/frx_gf_pkg.sv
rtl/frx_bch_syn.sv
rtl/frx_bch_bm.sv
rtl/frx_bch_chien.sv
rtl/frx_bch_out.sv
rtl/frx_clock_gate.sv
rtl/frx_sram_256x64.sv
tb/unit/bch_tb.sv
