rtl/frx_hdr_dec.sv
tb/unit/fe_hdr_tb.sv
