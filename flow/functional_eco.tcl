source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set spef_scale [file join [file dirname [info script]] spef_scale.py]
source $::env(FLOW_PATCH)

proc read_scaled_parasitics {out_dir name} {
    global rc_rules eco_slow_cap_factor eco_fast_cap_factor spef_scale
    extract_parasitics -ext_model_file $rc_rules
    write_spef $out_dir/$name.spef
    foreach corner {slow fast} {
        set factor [set eco_${corner}_cap_factor]
        exec python3 $spef_scale $out_dir/$name.spef $factor -o $out_dir/${name}_$corner.spef
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# start cells, by name and by register
set start_cells {}
set register_of {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict set register_of [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
    }
}

# an input port reaches logic through its buffer where it has one, and an unread port gets one here
set port_buffer_cell sg13g2_buf_2
set port_buffers 0
proc port_buffer {net} {
    global block db port_buffer_cell port_buffers
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match input* [$inst getName]] && [$inst findITerm X] ne "NULL"} {
            return [[$inst findITerm X] getNet]
        }
    }
    if {[llength [$net getITerms]]} {
        return $net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] "eco_input_$port_buffers"]
    set output [odb::dbNet_create $block "eco_input_net_$port_buffers"]
    incr port_buffers
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set bterm [lindex [$net getBTerms] 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    touch $net
    return $output
}

# references of the patch: new nets, register outputs, ports and macro pins
proc eco_net {reference} {
    global block register_of
    lassign $reference kind name pin
    switch $kind {
        new {
            set name [string map {[ \\[ ] \\]} $name]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        register {
            if {![dict exists $register_of $name]} {
                error "eco: no register $name in the start database"
            }
            set iterm [[dict get $register_of $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_q_$name"]
                $iterm connect $net
            }
        }
        port {
            set net [port_buffer [[$block findBTerm $name] getNet]]
        }
        macro {
            set net [[[$block findInst $name] findITerm $pin] getNet]
        }
        default {
            error "eco: unknown reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "eco: $reference has no net"
    }
    return $net
}

proc connect_pin {inst pin reference} {
    set net [eco_net $reference]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

remove_fillers
global_route -start_incremental

# new registers, as scan flops
set new_cells {}
set scan_of {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set new_registers {}
foreach entry $eco_registers {
    lassign $entry key master root pins enables instance output
    set escaped [string map {[ \\[ ] \\]} $key]
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_of $master]] [string map {[ \\[ ] \\]} $instance]]
    dict set register_of $key $inst

    # names as in synthesis: the output keeps the register's name unless the flop holds its complement
    set q_net [odb::dbNet_create $block [expr {$output eq "" ? "eco_q_$escaped" : $escaped}]]
    [$inst findITerm Q] connect $q_net
    lappend new_registers [list $inst $root $pins $enables $key]
    lappend new_cells $inst
}

# cone cells
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $pins {
        connect_pin $inst $pin $reference
    }
    lappend new_cells $inst
}

# an enable of a clock gate in the changed design becomes a hold multiplexer on the data pin
set mux_count 0
proc enabled_data {data enables q_reference} {
    global block db mux_count new_cells
    if {![llength $enables]} {
        return $data
    }
    if {[llength $enables] > 1} {
        error "eco: more than one clock gate on a new register"
    }
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "eco_hold_mux_$mux_count"]
    set net [odb::dbNet_create $block "eco_hold_net_$mux_count"]
    incr mux_count
    connect_pin $mux A0 $q_reference
    connect_pin $mux A1 $data
    connect_pin $mux S [lindex $enables 0]
    [$mux findITerm X] connect $net
    lappend new_cells $mux
    return [list new [$net getName]]
}

# changed registers take their new cones
foreach entry $eco_rewired {
    lassign $entry key data enables
    set inst [dict get $register_of $key]
    connect_pin $inst D [enabled_data $data $enables [list register $key Q]]
    puts "eco: rewired $key"
}

# new registers take their cones
foreach entry $new_registers {
    lassign $entry inst root pins enables key
    foreach {pin reference} $pins {
        if {$pin eq "D"} {
            set reference [enabled_data $reference $enables [list register $key Q]]
        }
        connect_pin $inst $pin $reference
    }
    puts "eco: new register $key on $root"
}

# sweep the cells that no longer drive anything
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set loaded 1
            }
        }
        if {!$outputs || $loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach name $removed {
    if {[dict exists $start_cells $name]} {
        puts "eco: removed $name"
    }
}

# first places: the mean of the placed pins that each new cell connects to, three rounds
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed {}
foreach name [dict keys $start_cells] {
    dict set placed $name 1
}
for {set round 0} {$round < 3} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$other eq $iterm || ![dict exists $placed $name]} {
                    continue
                }
                lassign [pin_center $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}

set sum_x 0
set sum_y 0
set count 0
foreach inst $new_cells {
    if {[dict exists $placed [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
}

# clock leaves without a gate between them and the port, with room under the fanout limit
proc ungated_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set root [ungated_root $net]
    if {$root eq ""} {
        continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [$net getITerms]]
    dict set leaves [$net getName] [list $root [expr {$clock_cluster_size - $sinks}] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
# a flop joins the nearest leaf with room; where none lies within reach, the flops are grouped
# under a new leaf buffer hung from the nearest branch net with room
set clock_leaf_reach_um 100
set far {}
foreach entry $new_registers {
    lassign $entry inst root
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf leaf_root room leaf_x leaf_y
        if {$leaf_root ne $root || $room <= 0} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq "" || $best_distance > $clock_leaf_reach_um * $dbu} {
        dict lappend far $root $inst
        continue
    }
    lassign [dict get $leaves $best] leaf_root room leaf_x leaf_y
    dict set leaves $best [list $leaf_root [expr {$room - 1}] $leaf_x $leaf_y]
    set net [$block findNet $best]
    [$inst findITerm CLK] connect $net
    touch $net
    $inst setLocation [expr {($x + $leaf_x) / 2}] [expr {($y + $leaf_y) / 2}]
    puts "eco: [$inst getName] clocked from $best, [expr {$best_distance / $dbu}] um from its leaf"
}

set branches {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match clknet_* $name] || [string match clknet_leaf_* $name]} {
        continue
    }
    set root [ungated_root $net]
    set leaf_master ""
    foreach iterm [$net getITerms] {
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
            set leaf_master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$root eq "" || $leaf_master eq ""} {
        continue
    }
    set room [expr {$clock_cluster_size - [llength [$net getITerms]] + 1}]
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] px py
        incr sum_x $px
        incr sum_y $py
    }
    set count [llength [$net getITerms]]
    dict set branches $name [list $root $room [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf_master]
}
set new_leaves 0
dict for {root insts} $far {
    while {[llength $insts]} {
        set seed [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts] 0]
        lassign [$seed getLocation] seed_x seed_y
        set ranked [lsort -integer -index 1 [lmap inst $insts {
            lassign [$inst getLocation] x y
            list $inst [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        }]]
        set group [lmap entry [lrange $ranked 0 [expr {$clock_cluster_size - 1}]] { lindex $entry 0 }]
        set insts [lmap entry [lrange $ranked $clock_cluster_size end] { lindex $entry 0 }]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set best ""
        set best_distance 0
        dict for {name branch} $branches {
            lassign $branch branch_root room branch_x branch_y
            if {$branch_root ne $root || $room <= 0} {
                continue
            }
            set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "eco: no branch of $root has room for a new leaf"
        }
        lassign [dict get $branches $best] branch_root room branch_x branch_y leaf_master
        dict set branches $best [list $branch_root [expr {$room - 1}] $branch_x $branch_y $leaf_master]
        set buffer [odb::dbInst_create $block [$db findMaster $leaf_master] "clkbuf_eco_${new_leaves}_$root"]
        set leaf_net [odb::dbNet_create $block "clknet_eco_${new_leaves}_$root"]
        $leaf_net setSigType CLOCK
        incr new_leaves
        [$buffer findITerm A] connect [$block findNet $best]
        [$buffer findITerm X] connect $leaf_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        touch [$block findNet $best]
        touch $leaf_net
        foreach inst $group {
            [$inst findITerm CLK] connect $leaf_net
        }
        puts "eco: [$buffer getName] on $best, [expr {$best_distance / $dbu}] um from its branch, clocks [llength $group] new flops"
    }
}

# legal places for the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {500 100}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
}

# each new flop joins the scan chain of its clock just ahead of the nearest flop there
proc scan_source {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
set chain_flops {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    # a synchronizer's second stage keeps its first stage ahead of it
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL" && $data_net eq [$scan_data getNet]} {
        continue
    }
    set root [ungated_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        set root [ungated_root [[[scan_source [$inst findITerm CLK]] findITerm A] getNet]]
    }
    lassign [pin_center $scan_data] x y
    dict lappend chain_flops $root [list $inst $x $y]
}
foreach entry $new_registers {
    lassign $entry inst root
    lassign [pin_center [$inst findITerm Q]] x y
    set best ""
    set best_distance 0
    foreach candidate [dict get $chain_flops $root] {
        lassign $candidate flop flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set next_data [$best findITerm SCD]
    set chain_net [$next_data getNet]
    [$inst findITerm SCD] connect $chain_net
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    $next_data disconnect
    $next_data connect [[$inst findITerm Q] getNet]
    touch $chain_net
    touch [[$inst findITerm Q] getNet]
    touch [[$best findITerm SCE] getNet]
    puts "eco: [$inst getName] joins the scan chain ahead of [$best getName]"
}

global_connect

# every net of a new cell, and every net that lost or gained a pin, is routed again
proc reroute {} {
    global block touched start_cells out_dir route_layers
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    set rerouted 0
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        incr rerouted
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
    lassign [split $route_layers -] bottom_layer top_layer
    detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 0
    return $rerouted
}
set rerouted [reroute]
puts "eco: [llength $new_cells] cells from the patch, [llength $removed] swept, $rerouted nets routed again"
write_db $out_dir/patched.odb

# design rules, setup and hold on the scaled extracted wires; start cells neither change nor move
read_scaled_parasitics $out_dir patched
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -max_slew -max_fanout -violators
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin_percent
repair_timing -setup -setup_margin $eco_setup_margin_ns
repair_timing -hold -hold_margin $eco_hold_margin_ns
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        set location [lindex [dict get $start_cells $name] 1]
        if {[$inst getLocation] ne $location} {
            puts "eco: $name goes back to its start place"
            $inst setLocation {*}$location
        }
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {500 100}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        $inst setDoNotTouch [expr {[string match scan_*_buffer_* $name] ? 1 : 0}]
    }
}
set rerouted [reroute]
puts "eco: repair done, $rerouted nets routed again in all"

# rerouted nets can break the antenna rule again
lassign [split $route_layers -] bottom_layer top_layer
if {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 0
    check_antennas -report_file $out_dir/antenna.rpt
}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/frx.def
write_verilog $out_dir/frx.v

# what changed against the start database
set report [open $out_dir/changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts $report "added $name [[$inst getMaster] getName] [$inst getLocation]"
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        puts $report "resized $name [lindex [dict get $start_cells $name] 0] [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        puts $report "moved $name"
    }
}
dict for {name state} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts $report "removed $name [lindex $state 0]"
    }
}
close $report

read_scaled_parasitics $out_dir frx
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_capacitance -max_slew -max_fanout -violators
