rtl/frx_track.sv
tb/unit/track_tb.sv
