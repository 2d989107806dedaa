rtl/frx_track.sv
tb/unit/track_x2_tb.sv
