source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_corner_wires
set_dont_use $dont_use_cells

# clock nets above the leaves stay on Metal4 and Metal5
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# clock trees, sym_clk from its southwest pin and cfg_clk on its own
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$tree_options

# trunk and first branch levels of sym_clk at double width and spacing; repeaters on the trunk
# do not count as levels, only nets that fan out to several tree cells do
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set block [ord::get_db_block]
set pending [list [list [[$block findBTerm sym_clk] getNet] 0]]
set trunk_nets {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    set children {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            }
        }
    }
    if {![llength $children]} {
        continue
    }
    lappend trunk_nets [$net getName]
    set next_level [expr {[llength $children] > 1 ? $level + 1 : $level}]
    if {$next_level <= $clock_trunk_levels} {
        foreach child $children {
            lappend pending [list $child $next_level]
        }
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength $trunk_nets] sym_clk trunk nets get the double rule"

write_db $out_dir/tree.odb

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# timing repair at both corners, hold with a margin for the srams
# both modes are repaired together, so that hold buffers on the scan links are timed against the functional
# mode's setup; the shift mode counts its port budgets from the tree as the functional one does
read_modes
set_corner_wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_slacks clock_tree
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
