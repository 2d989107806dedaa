source [file join [file dirname [info script]] .. .. flow load.tcl]

set out_dir $::env(FLOW_OUT)
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_corner_wires
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_NETS)

set hop_um 450.0
set prefix eco_ldpc_stall

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc where {point} {
    return [format "(%.1f, %.1f)" {*}$point]
}

# registers by their rtl name, which synthesis extends with the kind of flop
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# the nearest pin of a net to a point
proc net_distance {net point} {
    set best 1e9
    foreach term [$net getITerms] {
        set best [expr {min($best, [distance [center [$term getInst]] $point])}]
    }
    return $best
}

# spare groups: free cells by kind, and the centre of each group
set groups {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\[a-z0-9\]+)_(\\d+)$" [$inst getName] -> group kind number]} {
        continue
    }
    if {$kind in {tielo tiehi}} {
        continue
    }
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ni [list ${spare_prefix}${group}_low ${spare_prefix}${group}_high]} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend groups $group $kind $inst
    }
    if {$kind eq "flop"} {
        dict set group_centers $group [center $inst]
    }
}
puts "eco: [dict size $groups] spare groups with free cells"

# the nearest group that still holds every kind asked for
proc nearest_group {point kinds {skip {}}} {
    set best {}
    dict for {group cells} $::groups {
        if {$group in $skip} {
            continue
        }
        set have {}
        foreach {kind inst} $cells {
            dict incr have $kind
        }
        set enough 1
        foreach kind $kinds {
            if {![dict exists $have $kind]} {
                set enough 0
                break
            }
            dict incr have $kind -1
            if {[dict get $have $kind] == 0} {
                dict unset have $kind
            }
        }
        if {!$enough} {
            continue
        }
        set span [distance [dict get $::group_centers $group] $point]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $group $span]
        }
    }
    if {$best eq ""} {
        error "eco: no spare group holds $kinds"
    }
    return $best
}

proc take {group kind why} {
    set cells [dict get $::groups $group]
    set index [lsearch -exact $cells $kind]
    if {$index < 0} {
        error "eco: group $group has no free $kind"
    }
    set inst [lindex $cells [expr {$index + 1}]]
    dict set ::groups $group [lreplace $cells $index [expr {$index + 1}]]
    lappend ::used [list [$inst getName] $why]
    return $inst
}

# every net whose pins change is routed again
set touched {}
set used {}

# spares and their tie nets are marked don't-touch against repair; the mark is lifted for the edit alone
proc connect {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set old_marked [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_marked
    }
    $term connect $net
    $inst setDoNotTouch $marked
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $::prefix\_$name]
    dict set ::touched [$net getName] $net
    return $net
}

# candidates of a function, nearest first, with their loads
proc nearest_net {target point {room 8}} {
    set best {}
    foreach entry [dict get $::eco_nets $target] {
        set net [find_net [lindex $entry 0]]
        set count [loads $net]
        if {$count >= $room} {
            continue
        }
        set span [net_distance $net $point]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span $count]
        }
    }
    if {$best eq ""} {
        error "eco: every net of $target has $room loads or more"
    }
    lassign $best net span count
    puts [format "eco: %s is net %s, %d loads, %.1f um from %s" $target [$net getName] $count $span [where $point]]
    return $net
}

# wire buffers of the groups along a long net: the first in the group nearest its source, so that the long
# wire loads no existing driver, then one each hop_um at most
proc buffer_route {name net from to} {
    set point $from
    set hops 0
    while {$hops == 0 || [distance $point $to] > $::hop_um} {
        set best {}
        dict for {group cells} $::groups {
            if {[lsearch -exact $cells wirebuf] < 0} {
                continue
            }
            set center [dict get $::group_centers $group]
            set step [distance $point $center]
            set left [distance $center $to]
            if {$hops == 0} {
                set rank $step
            } elseif {$step > $::hop_um || $left >= [distance $point $to] - 0.5 * $::hop_um} {
                continue
            } else {
                set rank $left
            }
            if {$best eq "" || $rank < [lindex $best 1]} {
                set best [list $group $rank]
            }
        }
        if {$best eq ""} {
            error "eco: no wire buffer within $::hop_um um on the way of $name from [where $point]"
        }
        set group [lindex $best 0]
        set buffer [take $group wirebuf "$name, hop [incr hops]"]
        connect $buffer A $net
        set net [new_net ${name}_$hops]
        connect $buffer X $net
        set center [dict get $::group_centers $group]
        puts [format "eco: %s hop %d on %s in group %d %s, %.1f um from the last, %.1f um to go" \
            $name $hops [$buffer getName] $group [where $center] [distance $point $center] [distance $center $to]]
        set point $center
    }
    return $net
}

global_route -start_incremental

# the flag register beside the llr port registers
set valid_register [register u_dint_rd.ldpc_llr_valid]
set anchor [center $valid_register]
lassign [nearest_group $anchor {flop clkbuf inv aoi21 nor2}] flag_group span
set flag_center [dict get $group_centers $flag_group]
puts [format "eco: flag in group %d %s, %.1f um from %s at %s" $flag_group [where $flag_center] $span \
    [$valid_register getName] [where $anchor]]

set flop [take $flag_group flop "LDPC_STALL flag"]
set clock_buffer [take $flag_group clkbuf "flag clock"]
set ready_inverter [take $flag_group inv "ready low"]
set hold_gate [take $flag_group aoi21 "flag held or stall"]
set next_gate [take $flag_group nor2 "flag next state"]

set valid [nearest_net valid $flag_center]
set ready [nearest_net ready $flag_center]
set flag [new_net flag]
connect $flop Q $flag
connect $ready_inverter A $ready
connect $ready_inverter Y [new_net ready_low]
connect $hold_gate A1 $valid
connect $hold_gate A2 [net_of $ready_inverter Y]
connect $hold_gate B1 $flag
connect $hold_gate Y [new_net flag_off]
connect $next_gate A [net_of $hold_gate Y]
connect $next_gate Y [new_net flag_next]
connect $flop D [net_of $next_gate Y]

# reset and scan enable from nets with room within reach, else through the group's fanout buffer
foreach {target pin} {sym_reset_n RESET_B scan_enable SCE} {
    if {[catch {nearest_net $target $flag_center} net] || [net_distance $net $flag_center] > $spare_reach_um} {
        set net [nearest_net $target $flag_center 9]
        set buffer [take $flag_group fanoutbuf "$target opened"]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set moved $term
            }
        }
        connect $buffer A $net
        connect $buffer X [new_net $target]
        connect [$moved getInst] [[$moved getMTerm] getName] [net_of $buffer X]
        puts "eco: $target full near the flag, [$buffer getName] takes [[$moved getInst] getName]"
        set net [net_of $buffer X]
    }
    connect $flop $pin $net
}

# clock: a branch net with room that feeds leaf buffers of the llr port registers
set branches {}
foreach {name inst} $registers {
    if {![string match u_dint_rd.ldpc_llr_* $name]} {
        continue
    }
    set leaf [driver [net_of $inst CLK]]
    set branch [net_of $leaf A]
    dict set branches [$branch getName] $branch
}
set own [net_of [driver [net_of $valid_register CLK]] A]
set best {}
dict for {name branch} $branches {
    set count [loads $branch]
    set span [net_distance $branch $flag_center]
    puts [format "eco: branch %s, %d loads, %.1f um from the flag%s" $name $count $span \
        [expr {$branch eq $own ? ", the valid register's own" : ""}]]
    if {$count < $clock_cluster_size && ($best eq "" || $span < [lindex $best 1])} {
        set best [list $branch $span]
    }
}
if {$best eq ""} {
    error "eco: every branch net of the llr port registers carries $clock_cluster_size loads"
}
set branch [lindex $best 0]
puts "eco: flag clock from [$branch getName] through [$clock_buffer getName]"
connect $clock_buffer A $branch
connect $clock_buffer X [new_net clock]
connect $flop CLK [net_of $clock_buffer X]

# scan place between two flops of the same branch, not the stages of a synchronizer
set tree_flops {}
foreach term [$branch getITerms] {
    if {[$term isOutputSignal]} {
        continue
    }
    if {![string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
        continue
    }
    set leaf_net [net_of [$term getInst] X]
    foreach sink [$leaf_net getITerms] {
        if {[string match sg13g2_sdf* [[[$sink getInst] getMaster] getName]]} {
            lappend tree_flops [$sink getInst]
        }
    }
}
set best {}
foreach next $tree_flops {
    set link [net_of $next SCD]
    set source [driver $link]
    while {$source ne "NULL" && [string match sg13g2_buf* [[$source getMaster] getName]]} {
        set source [driver [net_of $source A]]
    }
    if {$source eq "NULL" || [lsearch -exact $tree_flops $source] < 0} {
        continue
    }
    if {[string match *u_sync* [$source getName]] || [string match *u_rst_* [$source getName]]} {
        continue
    }
    set span [expr {[distance [center $source] $flag_center] + [distance [center $next] $flag_center]}]
    if {$best eq "" || $span < [lindex $best 2]} {
        set best [list $source $next $span]
    }
}
if {$best eq ""} {
    error "eco: no chain link between two flops of branch [$branch getName]"
}
lassign $best chain_from chain_to span
puts [format "eco: scan place between %s and %s, %.1f um to the flag and back" \
    [$chain_from getName] [$chain_to getName] $span]
set link [net_of $chain_to SCD]
connect $flop SCD $link
connect $chain_to SCD $flag

# STATUS bit 5 of the sym_clk read word, beside its capture register
set status_register [register u_regs.sym_rdata_q\[5\]]
set status_point [center $status_register]
lassign [nearest_group $status_point {nand2 nor2 mux2}] status_group span
puts [format "eco: STATUS bit 5 in group %d, %.1f um from %s" $status_group $span [$status_register getName]]
set select_nand [take $status_group nand2 "STATUS select"]
set select_nor [take $status_group nor2 "STATUS select at a read start"]
set status_mux [take $status_group mux2 "STATUS bit 5"]
connect $select_nand A [nearest_net index_high $status_point]
connect $select_nand B [nearest_net index_low_ones $status_point]
connect $select_nand Y [new_net status_index_n]
connect $select_nor A [net_of $select_nand Y]
connect $select_nor B [nearest_net start_n $status_point]
connect $select_nor Y [new_net status_select]
connect $status_mux S [net_of $select_nor Y]
connect $status_mux A0 [net_of $status_register D]
connect $status_mux X [new_net status_bit]
connect $status_register D [net_of $status_mux X]

# the counters' clear to the flag, and the flag's long way back to the read word
set clear [nearest_net clear $flag_center 16]
connect $next_gate B [buffer_route clear_far $clear [center [driver $clear]] $flag_center]
set status_center [dict get $group_centers $status_group]
connect $status_mux A1 [buffer_route flag_far $flag $flag_center $status_center]

# ID 0x4652_5804: bits 0 and 1 fall and bit 2 rises when address 0x00 is read
set id_registers [list [register u_regs.rdata_q\[0\]] [register u_regs.rdata_q\[1\]] [register u_regs.rdata_q\[2\]]]
set id_point {0 0}
foreach inst $id_registers {
    set id_point [list [expr {[lindex $id_point 0] + [lindex [center $inst] 0] / 3.0}] \
        [expr {[lindex $id_point 1] + [lindex [center $inst] 1] / 3.0}]]
}
lassign [nearest_group $id_point {nand2 nand2 nor2 nor2 xor2 mux2 inv aoi21}] id_group span
puts [format "eco: ID bits in group %d, %.1f um from the read data registers at %s" $id_group $span [where $id_point]]
set idle_nand [take $id_group nand2 "idle request"]
set read_nor [take $id_group nor2 "idle read"]
set address_nand [take $id_group nand2 "idle read of address 0x00"]
set load_nor [take $id_group nor2 "ID load out of reset"]
connect $idle_nand A [nearest_net idle $id_point]
connect $idle_nand B [nearest_net request $id_point]
connect $idle_nand Y [new_net id_request_n]
connect $read_nor A [net_of $idle_nand Y]
connect $read_nor B [nearest_net write $id_point]
connect $read_nor Y [new_net id_read]
connect $address_nand A [net_of $read_nor Y]
connect $address_nand B [nearest_net id_select $id_point]
connect $address_nand Y [new_net id_read_n]
connect $load_nor A [net_of $address_nand Y]
connect $load_nor B [nearest_net cfg_port_reset $id_point]
connect $load_nor Y [new_net id_load]
set id_load [net_of $load_nor Y]

# bit 0 falls through the mux, whose other input stays tied low
lassign $id_registers bit0 bit1 bit2
set bit0_mux [take $id_group mux2 "ID bit 0"]
connect $bit0_mux S $id_load
connect $bit0_mux A0 [net_of $bit0 D]
connect $bit0_mux X [new_net id_bit0]
connect $bit0 D [net_of $bit0_mux X]

# bit 1 falls through the and-or-invert, whose second and-input stays tied high
set bit1_inverter [take $id_group inv "ID bit 1 inverted"]
set bit1_gate [take $id_group aoi21 "ID bit 1"]
connect $bit1_inverter A [net_of $bit1 D]
connect $bit1_inverter Y [new_net id_bit1_n]
connect $bit1_gate A1 $id_load
connect $bit1_gate B1 [net_of $bit1_inverter Y]
connect $bit1_gate Y [new_net id_bit1]
connect $bit1 D [net_of $bit1_gate Y]

# bit 2 is 0 in every cycle that loads the ID, so the load inverts it
set bit2_gate [take $id_group xor2 "ID bit 2"]
connect $bit2_gate A [net_of $bit2 D]
connect $bit2_gate B $id_load
connect $bit2_gate X [new_net id_bit2]
connect $bit2 D [net_of $bit2_gate X]

# what was taken, and the nets that route again
set report [open $out_dir/spares.txt w]
foreach entry $used {
    lassign $entry name why
    set inst [$block findInst $name]
    puts $report [format "%s %s %.1f %.1f %s" $name [[$inst getMaster] getName] {*}[center $inst] $why]
    puts "eco: uses $name ([[$inst getMaster] getName]) for $why"
}
close $report
set routed [open $out_dir/touched.txt w]
dict for {name net} $touched {
    puts $routed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $routed
puts "eco: [llength $used] spares used, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# the new sink's clock arrival against its neighbours, on the global routes, before the scan link is routed
estimate_parasitics -global_routing
proc arrival {pin corner} {
    sta::with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "eco: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
foreach corner {slow fast} {
    foreach {role inst} [list flag $flop "scan from" $chain_from "scan to" $chain_to "valid port" $valid_register] {
        lassign [arrival [get_pins [$inst getName]/CLK] $corner] early late
        puts [format "eco: arrival %s %-10s %-40s early %.3f late %.3f" $corner $role [$inst getName] $early $late]
    }
}

# ECO_PLAN_ONLY stops here, with the choices and arrivals printed and nothing written
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    exit
}

lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 0

# a route that breaks the antenna ratio takes a diode of the nearest group
for {set round 1} {[check_antennas -report_file $out_dir/antenna.rpt] > 0} {incr round} {
    if {$round > 2} {
        error "eco: antenna violations remain after two rounds of diodes"
    }
    set report [open $out_dir/antenna.rpt]
    set text [read $report]
    close $report
    global_route -start_incremental
    set names [lmap {match name} [regexp -all -inline -nocase {net:?\s+(\S+)} $text] {set name}]
    if {![llength $names]} {
        error "eco: antenna violations, but no net read from $out_dir/antenna.rpt"
    }
    foreach name [lsort -unique $names] {
        set net [find_net $name]
        set sink {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set sink [$term getInst]
            }
        }
        lassign [nearest_group [center $sink] diode] group span
        set diode [take $group diode "antenna of $name"]
        connect $diode A $net
        puts [format "eco: antenna on %s, %s at %.1f um from %s" $name [$diode getName] $span [$sink getName]]
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 0
}

write_db $out_dir/final.odb
write_def $out_dir/frx.def
write_verilog $out_dir/frx.v

# timing and limits on the scaled extracted wires
read_scaled_parasitics $out_dir frx
report_stage_slacks metal_eco
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_nets $prefix*] -format full_clock_expanded
report_checks -path_delay min -through [get_nets $prefix*] -format full_clock_expanded
report_check_types -max_capacitance -max_slew -max_fanout -violators
