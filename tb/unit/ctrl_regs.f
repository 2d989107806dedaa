rtl/frx_sync.sv
rtl/frx_reset_sync.sv
rtl/frx_regs.sv
tb/unit/ctrl_regs_tb.sv
