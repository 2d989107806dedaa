rtl/frx_sym_in.sv
rtl/frx_hdr_dec.sv
rtl/frx_track.sv
tb/unit/fe_tb.sv
