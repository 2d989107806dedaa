source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
set_corner_wires
set_dont_use $dont_use_cells

# layers and capacity; Metal2 and Metal3 are cut most because the cells' pins crowd them
set_routing_layers -signal $route_layers -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global routing
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt} message]} {
    puts "route: global routing left overflow, see $out_dir/congestion.rpt"
    exit 1
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# hold slips by a few tenths once wires are routed, so both checks are repaired again on the global routes;
# the margins cover what detailed routes add: with 0.1 ns of hold here, sign-off read -0.014 ns into an
# sram address pin, and with 0.15 ns the extracted wires gave -0.02 ns into an sram data pin
global_route -start_incremental
repair_design -cap_margin $route_cap_margin_percent -slew_margin $route_slew_margin_percent
repair_timing -setup -setup_margin $setup_margin_ns

# setup repair rebuffers without the capacitance margin, and sign-off then read 327 fF on one such
# driver against 300 fF, so the design rules are repaired once more before hold
repair_design -cap_margin $route_cap_margin_percent -slew_margin $route_slew_margin_percent
repair_timing -hold -hold_margin $route_hold_margin_ns
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_slacks global_route
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out_dir/global.odb

# the real design stops here until placement meets timing and global routing has no overflow
if {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)} {
    exit
}

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# detailed routing on the global routing layers; Metal1 serves pin access alone, because a Metal1 wire that
# the router ran 0.18 um under an sram edge broke the kit's wide-metal spacing (M1.e), which its checker skips
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 0
check_antennas -report_file $out_dir/antenna.rpt

# fill without decap cells, which break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/route.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# timing on the extracted wires, scaled per corner
read_scaled_parasitics $out_dir $design_top
report_stage_slacks detailed_route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
