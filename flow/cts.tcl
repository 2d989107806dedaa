source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_corner_wires
set_dont_use $dont_use_cells

# clock nets above the leaves stay on Metal4 and Metal5
set_routing_layers -signal $route_layers -clock $clock_trunk_layers

# sym_clk sinks sorted into taps: the bands of each macro column, cut at the macros' centers, and the
# bands of the spine between the columns
set block [ord::get_db_block]
set clock_net [[$block findBTerm sym_clk] getNet]
set core [$block getCoreArea]
set core_center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set column_cuts {west {} east {}}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] < $core_center_x} {
        dict lappend column_cuts west $center_y
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        dict lappend column_cuts east $center_y
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set spine_cuts {}
for {set band 1} {$band < $clock_spine_bands} {incr band} {
    lappend spine_cuts [expr {[$core yMin] + $band * $core_height / $clock_spine_bands}]
}

proc band {value cuts} {
    set index 0
    foreach cut $cuts {
        if {$value > $cut} {
            incr index
        }
    }
    return $index
}

proc tap_of {x y} {
    global west_edge east_edge column_cuts spine_cuts
    if {$x < $west_edge} {
        return west_[band $y [dict get $column_cuts west]]
    } elseif {$x > $east_edge} {
        return east_[band $y [dict get $column_cuts east]]
    }
    return spine_[band $y $spine_cuts]
}

# clock gates are held out of the taps and hung into the built tree afterwards
set taps [dict create]
set gates {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
        continue
    }
    dict lappend taps [tap_of {*}[lrange [$iterm getAvgXY] 1 2]] $iterm
}

# a band with only a few flops joins the tap nearest to it
set merged [dict create]
proc centroid {iterms} {
    set xs 0
    set ys 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}
dict for {tap iterms} $taps {
    if {[llength $iterms] >= $clock_tap_min_sinks} {
        continue
    }
    lassign [centroid $iterms] x y
    set nearest {}
    set nearest_distance 1e12
    dict for {other other_iterms} $taps {
        if {[llength $other_iterms] < $clock_tap_min_sinks} {
            continue
        }
        lassign [centroid $other_iterms] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    dict lappend taps $nearest {*}$iterms
    dict unset taps $tap
    dict set merged $tap $nearest
}

# a large tap is halved across its longer side, as local trees of 1000 sinks or more run a level deeper
set splitting 1
while {$splitting} {
    set splitting 0
    dict for {tap iterms} $taps {
        if {[llength $iterms] <= $clock_tap_max_sinks} {
            continue
        }
        set points {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
            set points [lsort -integer -index 0 $points]
            set halves {west east}
        } else {
            set points [lsort -integer -index 1 $points]
            set halves {south north}
        }
        set middle [expr {[llength $points] / 2}]
        dict set taps ${tap}_[lindex $halves 0] [lmap point [lrange $points 0 $middle-1] {lindex $point 2}]
        dict set taps ${tap}_[lindex $halves 1] [lmap point [lrange $points $middle end] {lindex $point 2}]
        dict unset taps $tap
        set splitting 1
        break
    }
}

# one tap buffer at the center of its sinks
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
proc add_buffer {name x y} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}
proc drive {driver inst} {
    [$inst findITerm A] connect [[$driver findITerm X] getNet]
}
set tap_buffers [dict create]
dict for {tap iterms} $taps {
    set count [llength $iterms]
    set buffer [add_buffer clock_tap_$tap {*}[centroid $iterms]]
    set tap_net [[$buffer findITerm X] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set tap_buffers $tap $buffer
    puts [format "cts: tap %s drives %d sinks" $tap $count]
}

# repeaters every trunk step along a straight line, from a driver to a load
proc repeat_line {name driver load from_x from_y to_x to_y} {
    global clock_trunk_step_um
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil($length / ($clock_trunk_step_um * 1000.0)))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set repeater [add_buffer ${name}_$stage [expr {$from_x + $share * ($to_x - $from_x)}] \
            [expr {$from_y + $share * ($to_y - $from_y)}]]
        drive $driver $repeater
        set driver $repeater
    }
    drive $driver $load
}

# trunk from the pin to the hub at the spine center, and one branch from the hub to each tap
set pin_box [[lindex [[$block findBTerm sym_clk] getBPins] 0] getBBox]
set pin_x [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set spine_center_x [expr {($west_edge + $east_edge) / 2}]
set spine_center_y [expr {[$core yMin] + $core_height / 2}]
set root [add_buffer clock_trunk_0 $pin_x $pin_y]
[$root findITerm A] connect $clock_net

# two hub buffers side by side share the branches, the western half of the taps on the west hub;
# each hub stays within the fanout limit of 8 that binds clock nets too
set hub [add_buffer clock_hub_west $spine_center_x $spine_center_y]
set east_hub [add_buffer clock_hub_east $spine_center_x $spine_center_y]
repeat_line clock_trunk $root $hub $pin_x $pin_y $spine_center_x $spine_center_y
[$east_hub findITerm A] connect [[$hub findITerm A] getNet]
set taps_by_x [lsort -integer -index 1 [lmap {tap buffer} $tap_buffers { list $tap [lindex [$buffer getLocation] 0] }]]
set west_count [expr {[llength $taps_by_x] / 2}]
if {[llength $taps_by_x] - $west_count > $clock_cluster_size - 1} {
    error "cts: [llength $taps_by_x] taps are more than two hubs can drive"
}
foreach entry $taps_by_x {
    set tap [lindex $entry 0]
    set buffer [dict get $tap_buffers $tap]
    lassign [$buffer getLocation] x y
    set driver [expr {[lsearch -index 0 $taps_by_x $tap] < $west_count ? $hub : $east_hub}]
    repeat_line clock_branch_$tap $driver $buffer $spine_center_x $spine_center_y $x $y
}

# gates wait on a holding buffer beside the hub until the local trees stand
set holder [add_buffer clock_gate_holder $spine_center_x $spine_center_y]
drive $hub $holder
foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$holder findITerm X] getNet]
}
detailed_placement

# trunk and branch nets at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk_nets [list [$clock_net getName]]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|hub|branch)} [$inst getName]]} {
        lappend trunk_nets [[[$inst findITerm X] getNet] getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength $trunk_nets] sym_clk trunk and branch nets get the double rule"

# local trees below the taps and the gates, and the cfg_clk tree of its own
set tree_names [list [[[$block findBTerm cfg_clk] getNet] getName]]
dict for {tap buffer} $tap_buffers {
    lappend tree_names [[[$buffer findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
    if {[string match *slgcp* [[$inst getMaster] getName]] && ![string match *.u_gate.* [$inst getName]]} {
        lappend tree_names [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none -clk_nets $tree_names {*}$tree_options

# late arrival at the slow corner on the estimated wires
set_propagated_clock [all_clocks]
proc arrival {pin} {
    sta::with_output_to_variable report { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(sym_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
        error "cts: no sym_clk arrival at [get_full_name $pin]"
    }
    return $late
}
proc sinks_below {pin} {
    return [get_fanout -from [get_pins $pin] -endpoints_only -trace_arcs all]
}

# tree nets below each tap by depth, the tap net at depth 0
set tap_levels [dict create]
dict for {tap buffer} $tap_buffers {
    set level [list [[$buffer findITerm X] getNet]]
    set levels {}
    while {[llength $level]} {
        lappend levels $level
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set level $next
    }
    dict set tap_levels $tap $levels
}
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc nearest_net {gate nets} {
    global clock_cluster_size
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_distance 1e12
    foreach net $nets {
        if {[load_count $net] >= $clock_cluster_size} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
            }
        }
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return ""
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    return $best
}

# a read gate takes the top of the nearest tap's tree, because its own tree below it is as deep as the
# tap's; the sram gate beside it hangs a set number of levels lower, which advances the sram clock by
# about the levels left; a 256x64 sram gate, whose read has room, hangs one level above the leaves,
# and any other gate two levels above them, as the gate is slower than a buffer
set gate_nets [dict create]
foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest {}
    set nearest_distance 1e12
    dict for {tap buffer} $tap_buffers {
        lassign [$buffer getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $nearest_distance} {
            set nearest $tap
            set nearest_distance $distance
        }
    }
    if {![string match *.u_*gate.* [$gate getName]]} {
        set gated {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend gated $iterm
            }
        }
        lassign [centroid $gated] gated_x gated_y
        set band [tap_of $gated_x $gated_y]
        if {[dict exists $merged $band]} {
            set band [dict get $merged $band]
        }
        set nearest_distance 1e12
        dict for {tap buffer} $tap_buffers {
            if {$tap ne $band && ![string match ${band}_* $tap]} {
                continue
            }
            lassign [$buffer getLocation] x y
            set distance [expr {abs($x - $gated_x) + abs($y - $gated_y)}]
            if {$distance < $nearest_distance} {
                set nearest $tap
                set nearest_distance $distance
            }
        }
    }
    set levels [dict get $tap_levels $nearest]
    set wrapper [lindex [split [$gate getName] .] 0]
    if {[string match *.u_read_gate.* [$gate getName]]} {
        set depth 0
    } elseif {[$block findInst $wrapper.u_read_gate.u_icg] ne "NULL"} {
        set depth $clock_sram_gate_depth
    } elseif {[string match *.u_gate.* [$gate getName]]} {
        set depth [expr {[llength $levels] - 2}]
    } else {
        set depth [expr {max(0, [llength $levels] - 3)}]
    }
    # a full level gives way to the nearest level with room
    set net ""
    foreach offset {0 1 -1 2 -2} {
        set level [expr {$depth + $offset}]
        if {$level >= 0 && $level < [llength $levels]} {
            set net [nearest_net $gate [lindex $levels $level]]
        }
        if {$net ne ""} {
            break
        }
    }
    if {$net eq ""} {
        error "cts: no tree net with room for [$gate getName]"
    }
    puts "cts: [$gate getName] on [$net getName], level $level of tap $nearest"
    dict set gate_nets [$net getName] $net
}

# the builder sized each tree buffer for its own loads only, so a buffer that now also drives gates
# becomes a buf_16 to avoid a slow edge on every flop below it
dict for {name net} $gate_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
            $inst swapMaster $buffer_master
        }
    }
}
set holder_net [[$holder findITerm X] getNet]
odb::dbInst_destroy $holder
odb::dbNet_destroy $holder_net

# a gate moves beside the root buffer of its own tree, because the only gate cell is a weak one and
# left at its placed spot it drives up to 0.05 pF of wire with 0.3 ns slew
foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_0_* [$inst getName]]} {
            $gate setLocation {*}[$inst getLocation]
        }
    }
}

# early taps wait behind delay buffers on their branch; each buffer is timed once it is in and kept
# only if its tap then lies nearer the latest tap's mean with no sink past the tree's latest, because a
# buf_2 between a long branch wire and a buf_16 takes 0.11 to 0.21 ns rather than a fixed step
proc tap_figures {buffer} {
    set arrivals {}
    foreach pin [sinks_below [$buffer getName]/X] {
        lappend arrivals [arrival $pin]
    }
    return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}
proc insert_delay {buffer name} {
    global block delay_master
    set input [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    set delay [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    [$delay findITerm X] connect $net
    $input connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    return $delay
}
proc remove_delay {buffer delay} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set branch [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $branch
}

estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
set tap_figures [dict create]
dict for {tap buffer} $tap_buffers {
    dict set tap_figures $tap [tap_figures $buffer]
}
set latest_mean 0.0
set latest_max 0.0
dict for {tap figures} $tap_figures {
    lassign $figures mean max
    set latest_mean [expr {max($latest_mean, $mean)}]
    set latest_max [expr {max($latest_max, $max)}]
}
puts [format "cts: latest tap mean %.3f ns, latest sink %.3f ns" $latest_mean $latest_max]

dict for {tap buffer} $tap_buffers {
    lassign [dict get $tap_figures $tap] mean max
    set count 0
    while 1 {
        set delay [insert_delay $buffer clock_delay_${tap}_$count]
        estimate_parasitics -placement
        lassign [tap_figures $buffer] new_mean new_max
        if {abs($latest_mean - $new_mean) >= abs($latest_mean - $mean) || $new_max > $latest_max} {
            remove_delay $buffer $delay
            break
        }
        set mean $new_mean
        set max $new_max
        incr count
    }
    puts [format "cts: tap %s in %.3f ns, %d delay buffers, sinks mean %.3f ns, latest %.3f ns" $tap \
        [arrival [get_pins [$buffer getName]/A]] $count $mean $max]
}
estimate_parasitics -placement
detailed_placement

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
