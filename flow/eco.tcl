source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_modes
set_corner_wires
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# a round repairs on the extracted wires and routes again only what it changed; the new routes can take back
# some of the hold that the round gave, so a second round follows when hold comes out under half its margin
read_scaled_parasitics $out_dir before
for {set round 1} {$round <= $eco_rounds} {incr round} {
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_capacitance -max_slew -max_fanout -violators

    # design rules and setup on the scaled wires, then hold; only cells near misses change
    set before [cell_states $block]
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin $eco_cap_margin_percent
    repair_timing -setup -setup_margin $eco_setup_margin_ns
    repair_timing -hold -hold_margin $eco_hold_margin_ns
    detailed_placement
    set after [cell_states $block]

    # every net of a new, resized or moved cell is routed again
    set changed 0
    set touched {}
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
        puts "eco: $name $was -> [lindex $state 0]"
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "eco: $changed cells changed, [dict size $touched] nets routed again"

    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

    lassign [split $route_layers -] bottom_layer top_layer
    if {[dict size $touched]} {
        detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter 64 -verbose 0
    }

    # rerouted nets can break the antenna rule again
    if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter 64 -verbose 0
        check_antennas -report_file $out_dir/antenna.rpt
    }

    read_scaled_parasitics $out_dir round$round
    set hold [tcl::mathfunc::min {*}[lmap scene {fast shift_fast} {worst_slack -min -scene $scene}]]
    set setup [tcl::mathfunc::min {*}[lmap scene {slow shift_slow} {worst_slack -max -scene $scene}]]
    puts [format "eco: round %d ends with setup %.3f ns and hold %.3f ns" $round $setup $hold]
    if {$hold >= $eco_hold_margin_ns / 2 && $setup >= 0} {
        break
    }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v

# timing and limits on the scaled extracted wires; the extracted SPEF stays as it is
read_scaled_parasitics $out_dir $design_top
report_stage_slacks eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_capacitance -max_slew -max_fanout -violators
