+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/frx_gf_pkg.sv
rtl/frx_clock_gate.sv
rtl/frx_sync.sv
rtl/frx_reset_sync.sv
rtl/frx_sram_512x64.sv
rtl/frx_sram_256x64.sv
rtl/frx_sym_in.sv
rtl/frx_hdr_dec.sv
rtl/frx_track.sv
rtl/frx_lane.sv
rtl/frx_dint_wr.sv
rtl/frx_dint_rd.sv
rtl/frx_dint_ctl.sv
rtl/frx_bch_syn.sv
rtl/frx_bch_bm.sv
rtl/frx_bch_chien.sv
rtl/frx_bch_out.sv
rtl/frx_version_ties.sv
rtl/frx_regs.sv
rtl/frx_bist.sv
rtl/frx.sv
tb/unit/drop_tb.sv
