set design_top frx
# results repeat exactly at one thread count, so a release runs at the default
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}

# libraries; the layout uses the flow platform's LEF views, which sign-off reads too
set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $lef_dir/sg13g2_tech.lef
set cell_lef $lef_dir/sg13g2_stdcell.lef
set slow_lib $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_slow_suffix slow_1p08V_125C
set sram_fast_suffix fast_1p32V_m55C
set typ_lib $pdk_refs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_typ_suffix typ_1p20V_25C
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# wire parasitics per corner; sign-off takes the extracted capacitance times 1.12 at the slow corner and
# 0.88 at the fast one, so every stage from placement on estimates and extracts the same scaled wires
set slow_cap_factor 1.12
set fast_cap_factor 0.88
set typ_cap_factor 1.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp}

# floorplan; the outline is fixed since the rtl froze, at 46% starting utilization of cells (flops at their
# scan twins' area) and macros, 1.400:1
set core_width_um 2455.68
set core_height_um 1753.92
set die_width_um 2475.84
set die_height_um 1776.60
set core_utilization 0.46
set core_utilization_tolerance 0.02
set core_aspect 1.4
set core_margin_x_um 10.08
set core_margin_y_um 11.34
set site_name CoreSite
set channel_height_um 200.0
set pair_gap_um 11.34
set macro_halo_um 5.0
set mouth_blockage_um 40.0
# pins where release 1.1 had them; a level without a table places its pins by edge
set pin_table pins.txt

# routing layers and tracks
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width_um 0.44
set strap_m5_width_um 2.4
set strap_m5_row_pairs 8
set sram_strap_width_um 2.0
set sram_strap_row_pairs 4
set strap_top_width_um 6.0
set strap_top_pitch_um 80.0
set slow_supply_volts 1.08
set ir_activity 0.2
set ir_limit_percent 3.0

# scan
set scan_chain_count 8
set scan_cfg_chain 7
set scan_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_port_buffer sg13g2_buf_2
set asynchronous_ports {sym_rst_n cfg_rst_n}

# placement
set place_density 0.62
set setup_margin_ns 0.0

# reset and scan-enable distribution; a leaf keeps one of the fanout limit's 8 loads free for a spare flop,
# and a trunk or branch repeater drives at most one step of wire
set synchronizer_search_um 60.0
set distribution_leaf_loads 7
set distribution_fanout 8
set distribution_leaf_buffer sg13g2_buf_4
set distribution_leaf_span_um 150.0
set distribution_buffers {200 sg13g2_buf_4 600 sg13g2_buf_8 1e9 sg13g2_buf_16}
set distribution_inverter sg13g2_inv_4
set distribution_trunk_buffer sg13g2_buf_8
set distribution_trunk_step_um 800.0
set distribution_branch_step_um 500.0
# a clear tree takes half of what the recovery check leaves it once the setup uncertainty (0.25 ns), the
# library's recovery time at the tree's slews (0.4 ns) and the clock's skew limit (0.6 ns) are taken off
# its clock's period
set reset_delay_share 0.5
set reset_period_deduction_ns 1.25
# three trunk repeaters and the top buffer, as the trunk from a synchronizer on the edge to the centre of
# the loads takes three steps on both outlines
set distribution_string_limit 4

# spare cells
set spare_prefix spare_
set spare_pitch_um 200.0
set spare_reach_um 150.0
set spare_row_width_um 25.0
set spare_clearance_um 10.0
set spare_search_step_um 10.0
# groups are added until every sample of the rows lies within the reach less a margin; frx samples every third
# row every 10 um with no margin and keeps the groups of its release
set spare_sample_rows 3
set spare_sample_step_um 10.0
set spare_sample_margin_um 0.0
# a group has 24 inputs tied low and 8 tied high, and the cell library's fanout limit of 8 also holds tie
# cells, so three tie-lows share the low inputs
set spare_cells {
    flop sg13g2_sdfrbpq_1 1
    clkbuf sg13g2_buf_4 1
    wirebuf sg13g2_buf_2 1
    fanoutbuf sg13g2_buf_1 1
    inv sg13g2_inv_1 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    delay sg13g2_dlygate4sd3_1 1
    diode sg13g2_antennanp 2
    tielo sg13g2_tielo 3
    tiehi sg13g2_tiehi 1
}
# each input waits at the value that lets the gate's other inputs through, so an eco that uses part of a
# gate moves only the pins it uses; every other input, the flop's clock and scan enable included, is tied low
set spare_high_pins {nand2 {A B} aoi21 {A1 A2} oai21 B1 flop RESET_B}
# the tie pairs of the ID's version byte, by bit, and how far from their readers the row may go
set version_tie_pattern {^(?:u_frx\.)?u_regs\.u_version\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$}
set version_row_search_um 60.0

# clock trees
set clock_cluster_size 8
set clock_max_skew_ns 0.3
set clock_trunk_step_um 800.0
set clock_delay_buffer sg13g2_buf_2
set clock_sram_gate_depth 1
set clock_tap_min_sinks 16
set clock_tap_max_sinks 600
set clock_spine_bands 4
set clock_trunk_layers Metal4-Metal5
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin_ns 0.1
set clock_insertion_limit_ns 2.7
set clock_skew_limit_ns 0.6
set clock_insertion_aim_ns 2.1
set clock_skew_aim_ns 0.5
set clock_port_spread_aim_ns 0.5
set clock_gate_rounds 3
# loads that no gate may take on a tap's own net, where a later gate hangs to be balanced
set clock_tap_free_loads 0

# routing
set route_layers Metal2-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set route_cap_margin_percent 30
set route_slew_margin_percent 10
set route_hold_margin_ns 0.2
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco on the routed database, repaired on the extracted wires scaled per corner; hold in both modes is brought
# back to 0.1 ns there, because detailed routes left functional hold at +0.017 ns and the shift links at +0.078 ns
set eco_cap_margin_percent 5
set eco_setup_margin_ns 0.05
set eco_hold_margin_ns 0.1
set eco_rounds 2

# a derivative level sets what differs from frx in a file of its own
if {[info exists ::env(FLOW_LEVEL)] && $::env(FLOW_LEVEL) ne "frx"} {
    source [file join [file dirname [info script]] settings_$::env(FLOW_LEVEL).tcl]
}
