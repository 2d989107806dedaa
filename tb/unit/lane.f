rtl/frx_lane.sv
tb/unit/lane_tb.sv
