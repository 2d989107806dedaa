source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reset_nets.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
read_modes
set_corner_wires
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# sram read flops first, so that the placer draws their enable muxes to the macro pins; the reset
# synchronizers are held beside their pins, where the trees start
source [file join [file dirname [info script]] read_flops.tcl]
source [file join [file dirname [info script]] reset_synchronizers.tcl]
global_placement -density $place_density
release_clear_loads
source [file join [file dirname [info script]] version_row.tcl]

# every port that switches gets a buffer of its own; the scan ports get theirs when the chains are stitched
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
source [file join [file dirname [info script]] spares.tcl]
detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# the reset, scan-enable and test-mode trees, over the loads where setup repair has left them
source [file join [file dirname [info script]] reset_tree.tcl]

# chains are stitched after repair, which would otherwise hang scan links on the inverters and delay
# cells that it puts on functional nets; a second design repair buffers the long links
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage_slacks placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

# the distribution's aims with ideal clocks; the clock stage checks them again on its tree
set misses [distribution_report {slow shift_slow fast shift_fast} $distribution_string_limit]
if {$misses} {
    write_db $out_dir/place_missed.odb
    error "reset: the distribution misses $misses of its aims"
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
