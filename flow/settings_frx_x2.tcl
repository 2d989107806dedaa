set design_top frx_x2

# floorplan; the outline is derived from the first synthesis at two lanes by scripts/outline.py, at 46% starting
# utilization of cells (flops at their scan twins' area) and macros, 1.400:1, and is fixed at the derivative's rtl freeze
set core_width_um 2673.60
set core_height_um 1912.68
set die_width_um 2693.76
set die_height_um 1935.36

# pins where release 4.0 had them, so the chip's floorplan takes the macro unchanged; placing them by edge
# follows the netlist and moved 506 of them after an RTL change (run R50)
set pin_table pins_x2.txt
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_size_um {0.72 0.2}
set clock_pin_offset_um 20.0
set pin_corner_avoidance_um 30.0

# spare cells; frx's sampling left a buffer 151.6 um and a read-data flop 151.0 um from their nearest groups, so
# every row is sampled more finely and inside the reach, by less than the grid's own corners leave (145.1 um)
set spare_sample_rows 1
set spare_sample_step_um 5.0
set spare_sample_margin_um 4.0

# clock trees; the clock reaches about 4.2 mm of wire to the far corner of the larger outline, and every
# tap's own net keeps a load free for a later gate
set clock_insertion_aim_ns 2.2
set clock_tap_free_loads 1
# the 512x64 gates hang three levels down, because the read at 8.47 ns needs no advance; one level down, as in
# frx, left the macros of u_bank_2 and u_bank_3 0.27 ns early and the skew at 0.683 ns
set clock_sram_gate_depth 3
