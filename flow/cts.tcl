source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] reset_nets.tcl]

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

# a gate's copy takes its test enable from the nearest leaf of the scan-enable tree that has room; the
# tree is don't-touch, so the mark is lifted for the one connection
proc scan_enable_leaf {copy x y} {
    global distribution_fanout
    set best {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_enable_level0_* [$inst getName]]} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        if {[llength [$net getITerms]] > $distribution_fanout} {
            continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "cts: no scan-enable leaf with room for [$copy getName]"
    }
    set net [lindex $best 1]
    $net setDoNotTouch 0
    [$copy findITerm SCE] connect $net
    $net setDoNotTouch 1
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

# a large tap is halved across its longer side, as local trees of 1000 sinks or more run a level deeper;
# each cut is kept, so that the flops behind gates find their half too
set tap_cuts [dict create]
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
            set axis 0
            set halves {west east}
        } else {
            set axis 1
            set halves {south north}
        }
        set points [lsort -integer -index $axis $points]
        set middle [expr {[llength $points] / 2}]
        set lower ${tap}_[lindex $halves 0]
        set upper ${tap}_[lindex $halves 1]
        dict set taps $lower [lmap point [lrange $points 0 $middle-1] {lindex $point 2}]
        dict set taps $upper [lmap point [lrange $points $middle end] {lindex $point 2}]
        dict set tap_cuts $tap [list $axis [lindex $points $middle $axis] $lower $upper]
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

# the tap of any place, found as the sinks were sorted, or else the tap buffer nearest to it
proc nearest_tap {x y} {
    global tap_buffers
    set nearest {}
    set nearest_distance 1e12
    dict for {tap buffer} $tap_buffers {
        lassign [$buffer getLocation] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $tap
            set nearest_distance $distance
        }
    }
    return $nearest
}
proc tap_at {x y} {
    global merged tap_cuts tap_buffers
    set tap [tap_of $x $y]
    if {[dict exists $merged $tap]} {
        set tap [dict get $merged $tap]
    }
    while {[dict exists $tap_cuts $tap]} {
        lassign [dict get $tap_cuts $tap] axis cut lower upper
        set tap [expr {[lindex [list $x $y] $axis] < $cut ? $lower : $upper}]
    }
    if {![dict exists $tap_buffers $tap]} {
        set tap [nearest_tap $x $y]
    }
    return $tap
}

# gates by what they clock: an sram wrapper's gate drives its macro, the wrapper's read gate its read-data
# flops, and every other gate is a logic gate; a read gate takes the tap nearest to it, and the sram gate
# beside it the same tap, as its advance is counted in that tap's levels
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc gated_sinks {gate} {
    return [loads_of [[$gate findITerm GCLK] getNet]]
}
set macro_wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_wrappers [join [lrange [split [$inst getName] .] 0 end-1] .]
    }
}
set gate_kinds [dict create]
set gate_taps [dict create]
foreach gate $gates {
    set name [$gate getName]
    set sinks [gated_sinks $gate]
    if {![llength $sinks]} {
        error "cts: $name clocks nothing"
    }
    if {[join [lrange [split $name .] 0 end-2] .] ni $macro_wrappers} {
        dict set gate_kinds $name logic
        continue
    }
    dict set gate_kinds $name read
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set gate_kinds $name sram
        }
    }
    dict set gate_taps $name [nearest_tap {*}[$gate getLocation]]
}
foreach gate $gates {
    set name [$gate getName]
    set read_gate [join [lrange [split $name .] 0 end-2] .].u_read_gate.u_icg
    if {[dict get $gate_kinds $name] eq "sram" && [dict exists $gate_taps $read_gate]} {
        dict set gate_taps $name [dict get $gate_taps $read_gate]
    }
}

# every gate but an sram gate takes its test enable from scan_en, through buffers and pairs of inverters
foreach gate $gates {
    if {[dict get $gate_kinds [$gate getName]] eq "sram"} {
        continue
    }
    set net [[$gate findITerm SCE] getNet]
    set inversions 0
    while {![llength [$net getBTerms]]} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName] -> kind]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "cts: the test enable of [$gate getName] does not come from $scan_enable_port"
        }
        incr inversions [expr {$kind eq "inv"}]
        set net [[$driver findITerm A] getNet]
    }
    if {[[lindex [$net getBTerms] 0] getName] ne $scan_enable_port || $inversions % 2} {
        error "cts: the test enable of [$gate getName] is not $scan_enable_port"
    }
}

# a logic gate whose flops lie in several taps is split, one gate per tap, so that each gate's tree lies
# in one tap; the original keeps its largest share, and each copy shares its enable and test enable
set copies {}
foreach gate $gates {
    set name [$gate getName]
    if {[dict get $gate_kinds $name] ne "logic"} {
        continue
    }
    set shares [dict create]
    foreach iterm [gated_sinks $gate] {
        dict lappend shares [tap_at {*}[lrange [$iterm getAvgXY] 1 2]] $iterm
    }
    set largest {}
    dict for {tap iterms} $shares {
        if {$largest eq "" || [llength $iterms] > [llength [dict get $shares $largest]]} {
            set largest $tap
        }
    }
    dict set gate_taps $name $largest
    dict for {tap iterms} $shares {
        if {$tap eq $largest} {
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_$tap]
        [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
        set net [odb::dbNet_create $block ${name}_${tap}_clk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $iterms] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        scan_enable_leaf $copy $x $y
        lappend copies $copy
        dict set gate_kinds [$copy getName] logic
        dict set gate_taps [$copy getName] $tap
        puts [format "cts: %s split, %d of its sinks in tap %s" $name [llength $iterms] $tap]
    }
}
lappend gates {*}$copies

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

# a cfg_clk gate drives its flip-flops with no tree below it, and the only gate cell is a weak one, so each
# moves to the mean of its flip-flops; left where placement put it, one drove six flip-flops 290 um away
# with 225 ps of slew against sign-off's 150 ps
set cfg_net [[$block findBTerm cfg_clk] getNet]
foreach iterm [$cfg_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_gate $gate]} {
        continue
    }
    set sinks [loads_of [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
        continue
    }
    lassign [centroid $sinks] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    puts [format "cts: cfg_clk gate %s moved to the mean of its %d flip-flops" [$gate getName] [llength $sinks]]
}

# local trees below the taps and the gates, and the cfg_clk tree of its own; an sram gate drives its macro alone
set tree_names [list [[[$block findBTerm cfg_clk] getNet] getName]]
dict for {tap buffer} $tap_buffers {
    lappend tree_names [[[$buffer findITerm X] getNet] getName]
}
foreach gate $gates {
    if {[dict get $gate_kinds [$gate getName]] ne "sram"} {
        lappend tree_names [[[$gate findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none -clk_nets $tree_names {*}$tree_options
set_propagated_clock [all_clocks]

# the builder puts its root buffer and the top buffer of its tree in a row below a gate; the root buffer is
# removed, and the gate moves beside the buffer that it then drives, because the only gate cell is a weak
# one and left at its placed spot it drives up to 0.05 pF of wire with 0.3 ns slew
foreach gate $gates {
    set clock [[$gate findITerm GCLK] getNet]
    set loads [gated_sinks $gate]
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm X] getNet]
    set below [loads_of $root_net]
    if {[llength $below] == 1 && [is_tree_buffer [[lindex $below 0] getInst]]} {
        set root [[lindex $below 0] getInst]
        [$root findITerm A] disconnect
        odb::dbInst_destroy [[lindex $loads 0] getInst]
        odb::dbNet_destroy $root_net
        [$root findITerm A] connect $clock
    }
    $gate setLocation {*}[$root getLocation]
}

# tree nets of each tap by depth, the tap net at depth 0, and the tap's own sinks, taken while the gates
# still wait on the holder
set tap_levels [dict create]
set tap_sinks [dict create]
dict for {tap buffer} $tap_buffers {
    set tap_net [[$buffer findITerm X] getNet]
    dict set tap_levels $tap [tree_levels $tap_net]
    dict set tap_sinks $tap [lmap iterm [tree_sinks $tap_net] {iterm_pin $iterm}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$net getName] has no driver"
}

# the mean arrival of each tap's own sinks and the arrival at the driver of every net of its tree, then
# each gate's clock pin and the mean of its sinks
proc time_tree {} {
    global tap_buffers tap_levels tap_sinks gates tap_timing net_arrivals gate_timing
    estimate_parasitics -placement
    set tap_timing [dict create]
    set net_arrivals [dict create]
    dict for {tap buffer} $tap_buffers {
        set level_arrivals {}
        foreach level [dict get $tap_levels $tap] {
            set arrivals {}
            foreach net $level {
                set arrival [sym_clk_arrival [iterm_pin [driver_of $net]]]
                dict set net_arrivals [$net getName] $arrival
                lappend arrivals $arrival
            }
            lappend level_arrivals [mean $arrivals]
        }
        dict set tap_timing $tap [list [mean [lmap pin [dict get $tap_sinks $tap] {sym_clk_arrival $pin}]] $level_arrivals]
    }
    set gate_timing [dict create]
    foreach gate $gates {
        set name [$gate getName]
        set sinks [lmap iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {sym_clk_arrival [iterm_pin $iterm]}]
        dict set gate_timing $name [list [sym_clk_arrival [get_pins $name/CLK]] \
            [sym_clk_arrival [get_pins $name/GCLK]] [llength $sinks] [mean $sinks]]
    }
}

# the net with room nearest to a gate; a tap's own net, level 0, keeps its free loads for a later gate
proc room_net {gate nets level} {
    global clock_cluster_size clock_tap_free_loads
    set limit [expr {$level == 0 ? $clock_cluster_size - $clock_tap_free_loads : $clock_cluster_size}]
    lassign [$gate getLocation] gate_x gate_y
    set best {}
    set best_distance 1e12
    foreach net $nets {
        if {[llength [loads_of $net]] >= $limit} {
            continue
        }
        lassign [[[driver_of $net] getInst] getLocation] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# a gate hangs on the nearest net of its level with room; where the level is full, a feed buffer of the
# level's kind, driven from the level above, gives it a net of that depth rather than a level off
set feed_count 0
proc hang {gate tap level} {
    global block tap_levels feed_count
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    set levels [dict get $tap_levels $tap]
    set net [room_net $gate [lindex $levels $level] $level]
    if {$net eq "" && $level > 0} {
        set parent [room_net $gate [lindex $levels $level-1] [expr {$level - 1}]]
        if {$parent eq ""} {
            error "cts: levels $level and [expr {$level - 1}] of tap $tap are full, no room for [$gate getName]"
        }
        set kind [[[driver_of [lindex $levels $level 0]] getInst] getMaster]
        set feed [odb::dbInst_create $block $kind clkbuf_feed_$feed_count]
        incr feed_count
        set net [odb::dbNet_create $block [$feed getName]_out]
        $net setSigType CLOCK
        [$feed findITerm A] connect $parent
        [$feed findITerm X] connect $net
        $feed setLocation {*}[$gate getLocation]
        $feed setPlacementStatus PLACED
        lset levels $level end+1 $net
        dict set tap_levels $tap $levels
        puts "cts: level $level of tap $tap is full, feed buffer [$feed getName] added for [$gate getName]"
    }
    if {$net eq ""} {
        error "cts: the net of tap $tap is full, no room for [$gate getName]"
    }
    $clock_pin connect $net
    return $net
}

# the builder sized each tree buffer for its own loads only, so a buffer that also drives gates becomes a
# buf_16 to avoid a slow edge on every flop below it, and gets its own kind back once no gate hangs there
set resized [dict create]
proc size_gate_drivers {} {
    global tap_levels resized buffer_master
    dict for {tap levels} $tap_levels {
        foreach level [lrange $levels 1 end] {
            foreach net $level {
                set driver [[driver_of $net] getInst]
                set gated 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
                        set gated 1
                    }
                }
                set name [$driver getName]
                if {$gated && [$driver getMaster] ne $buffer_master} {
                    dict set resized $name [$driver getMaster]
                    $driver swapMaster $buffer_master
                } elseif {!$gated && [dict exists $resized $name]} {
                    $driver swapMaster [dict get $resized $name]
                    dict unset resized $name
                }
            }
        }
    }
}

# the wrapper gates keep set places: a read gate takes the top of its tap, because its own tree below it is
# as deep as the tap's; the sram gate beside it hangs a set number of levels lower, which advances the sram
# clock by about the levels left; a 256x64 sram gate, whose read has room, hangs one level above the leaves.
# A logic gate first hangs as deep as the buffer levels of its own tree leave room for, the gate itself
# counted as one level, until its own delay is timed
set gate_levels [dict create]
set gate_tried [dict create]
foreach gate $gates {
    set name [$gate getName]
    set tap [dict get $gate_taps $name]
    set levels [llength [dict get $tap_levels $tap]]
    set wrapper [join [lrange [split $name .] 0 end-2] .]
    switch [dict get $gate_kinds $name] {
        read {
            set level 0
        }
        sram {
            set level [expr {[dict exists $gate_kinds $wrapper.u_read_gate.u_icg] ? $clock_sram_gate_depth : $levels - 2}]
        }
        logic {
            set own_depth [expr {[llength [tree_levels [[$gate findITerm GCLK] getNet]]] - 1}]
            set level [expr {min(max($levels - 2 - $own_depth, 1), $levels - 1)}]
            puts "cts: $name first at level $level of $levels in tap $tap, own depth $own_depth"
        }
    }
    hang $gate $tap $level
    dict set gate_levels $name $level
    dict set gate_tried $name $level
}
set holder_net [[$holder findITerm X] getNet]
odb::dbInst_destroy $holder
odb::dbNet_destroy $holder_net
size_gate_drivers

# each logic gate is then timed where it hangs and moves to the level whose net brings its sinks nearest
# to the mean of its tap's own sinks, until no gate moves; a gate never goes back to a level that it left,
# as one half a level off either way would swing between the two
for {set round 1} {$round <= $clock_gate_rounds} {incr round} {
    time_tree
    set moves 0
    foreach gate $gates {
        set name [$gate getName]
        if {[dict get $gate_kinds $name] ne "logic"} {
            continue
        }
        set tap [dict get $gate_taps $name]
        lassign [dict get $tap_timing $tap] tap_mean level_arrivals
        lassign [dict get $gate_timing $name] clock_arrival gated_arrival count gate_mean
        set own_delay [expr {$gate_mean - [dict get $net_arrivals [[[$gate findITerm CLK] getNet] getName]]}]
        set current [dict get $gate_levels $name]
        set best $current
        set best_error [expr {abs($gate_mean - $tap_mean)}]
        set level 0
        foreach nets [dict get $tap_levels $tap] {
            set net [room_net $gate $nets $level]
            if {$net ne "" && [dict exists $net_arrivals [$net getName]]} {
                set arrival [dict get $net_arrivals [$net getName]]
            } elseif {$net ne "" || ($level > 0 && [room_net $gate [lindex [dict get $tap_levels $tap] $level-1] [expr {$level - 1}]] ne "")} {
                set arrival [lindex $level_arrivals $level]
            } else {
                incr level
                continue
            }
            set error [expr {abs($arrival + $own_delay - $tap_mean)}]
            if {$level ni [dict get $gate_tried $name] && $error < $best_error} {
                set best $level
                set best_error $error
            }
            incr level
        }
        if {$best != $current} {
            puts [format "cts: %s moves from level %d to %d of tap %s, sinks %+.3f ns off the tap's mean, gate %.3f ns, own tree %.3f ns" \
                $name $current $best $tap [expr {$gate_mean - $tap_mean}] [expr {$gated_arrival - $clock_arrival}] \
                [expr {$gate_mean - $gated_arrival}]]
            hang $gate $tap $best
            dict set gate_levels $name $best
            dict lappend gate_tried $name $best
            incr moves
        }
    }
    if {!$moves} {
        break
    }
    size_gate_drivers
}

# early taps wait behind delay buffers on their branch once every gate hangs, so that the gates take the
# tree's margin first; each buffer is timed once it is in and kept only if its tap then lies nearer the
# latest tap's mean with no sink past the tree's latest, because a buf_2 between a long branch wire and a
# buf_16 takes 0.11 to 0.21 ns rather than a fixed step
proc tap_figures {buffer} {
    set arrivals {}
    foreach pin [get_fanout -from [get_pins [$buffer getName]/X] -endpoints_only -trace_arcs all] {
        lappend arrivals [sym_clk_arrival $pin]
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
        [sym_clk_arrival [get_pins [$buffer getName]/A]] $count $mean $max]
}
estimate_parasitics -placement
detailed_placement

# room on each tap's own net for a gate that a later change adds
set full_taps 0
dict for {tap buffer} $tap_buffers {
    set loads [llength [loads_of [[$buffer findITerm X] getNet]]]
    puts [format "cts: tap %s net has %d of %d loads" $tap $loads $clock_cluster_size]
    if {$loads > $clock_cluster_size - $clock_tap_free_loads} {
        incr full_taps
    }
}
if {$full_taps} {
    error "cts: $full_taps tap nets keep no room for a later gate"
}

write_db $out_dir/tree.odb

# the tree's aims on the estimated wires, measured as the clock report measures the routed tree
set arrivals [sym_clk_sink_arrivals]
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set arrival_at [dict create]
foreach entry $arrivals {
    dict set arrival_at [lindex $entry 2] [lindex $entry 0]
}
set port_arrivals [port_register_arrivals $arrival_at]
set port_spread [expr {[tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals]}]
foreach advance [sram_advances $arrival_at] {
    lassign $advance wrapper clock_arrival count read_mean
    puts [format "cts: %s clock %.3f ns, advance %.3f ns on its read-data flops" $wrapper $clock_arrival \
        [expr {$read_mean - $clock_arrival}]]
}
foreach entry [gate_figures $arrival_at] {
    lassign $entry gate tap depth level count gate_mean tap_mean
    puts [format "cts: gate %s in tap %s, own depth %d, level %d, %d sinks mean %.3f ns, tap mean %.3f ns, %+.3f ns" \
        $gate $tap $depth $level $count $gate_mean $tap_mean [expr {$gate_mean - $tap_mean}]]
}
set misses 0
foreach {figure value aim} [list insertion $latest $clock_insertion_aim_ns skew [expr {$latest - $earliest}] $clock_skew_aim_ns \
        "port spread" $port_spread $clock_port_spread_aim_ns] {
    puts [format "cts: sym_clk %s %.3f ns, aim %.3f ns" $figure $value $aim]
    if {$value > $aim} {
        puts "cts: sym_clk $figure misses its aim"
        incr misses
    }
}
if {$misses} {
    error "cts: the tree misses $misses of its aims"
}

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

# setup of each gate's enable at its clock pin after repair
foreach gate $gates {
    set path [lindex [find_timing_paths -to [get_pins [$gate getName]/GATE] -path_delay max] 0]
    set slack [get_property $path slack]
    puts [format "cts: enable %s -> %s, slack %.3f ns%s" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $slack [expr {$slack < 0 ? ", misses setup" : ""}]]
}

# the reset distribution's aims, now against the clock's own arrivals
set misses [distribution_report {slow shift_slow fast shift_fast} $distribution_string_limit]
if {$misses} {
    write_db $out_dir/cts_missed.odb
    error "reset: the distribution misses $misses of its aims"
}

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v
