set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_masters [dict values $scan_map]

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by clock, and the first stages of synchronizers with the stage that follows each; spare flops have
# their clock tied low and stay off the chains until an eco uses them
set flops {sym_clk {} cfg_clk {}}
set domain_of {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
    dict set domain_of [$inst getName] $root
}
set follower {}
set first_stages {}
foreach inst [concat {*}[dict values $flops]] {
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
        continue
    }
    lassign [net_driver $data_net] kind driver
    while {$kind eq "pin" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lassign [net_driver [[[$driver getInst] findITerm A] getNet]] kind driver
    }
    if {$kind eq "port"} {
        set foreign [expr {$driver in $asynchronous_ports}]
    } elseif {$kind eq "pin" && [[[$driver getInst] getMaster] getName] in $scan_masters} {
        set source [[$driver getInst] getName]
        set foreign [expr {[dict get $domain_of $source] ne [dict get $domain_of [$inst getName]]}]
    } else {
        set foreign 0
    }
    if {!$foreign} {
        continue
    }
    lappend first_stages [$inst getName]
    set output_net [[$inst findITerm Q] getNet]
    if {$output_net eq "NULL"} {
        continue
    }
    foreach iterm [$output_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
            dict set follower [$inst getName] [$iterm getInst]
        }
    }
}
set followers [lmap inst [dict values $follower] { $inst getName }]

# order each chain up the west half of its strip and back down the east half, so it starts and ends at the south edge
proc order_chain {insts} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[flop_center $inst] }]]
    set middle [expr {[llength $sorted] / 2}]
    set by_x [lsort -integer -index 1 $sorted]
    set west [lrange $by_x 0 [expr {$middle - 1}]]
    set east [lrange $by_x $middle end]
    set path [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    lmap entry $path { lindex $entry 0 }
}

proc insert_followers {chain} {
    upvar follower follower followers followers
    set result {}
    foreach inst $chain {
        if {[$inst getName] in $followers} {
            continue
        }
        lappend result $inst
        set name [$inst getName]
        while {[dict exists $follower $name]} {
            set next [dict get $follower $name]
            lappend result $next
            set name [$next getName]
        }
    }
    return $result
}

# a chain must end on a flop that reset clears and that keeps a known value after it, or scan_out is
# unknown after reset, and never on a synchronizer stage; the nearest such flop before the end is moved there
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    lassign [net_driver $net] kind driver
    while {$kind eq "pin" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lassign [net_driver [[[$driver getInst] findITerm A] getNet]] kind driver
    }
    return [expr {$kind eq "pin" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# a flop with a reset can still take an unknown value after reset from a flop without one (the
# frequency seed of a transfer round has none), so the data cone must reach only flops with a reset,
# ports and ties; a cone too large to search counts as unknown
proc known_after_reset {inst} {
    set pending [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > 400} {
            return 0
        }
        lassign [net_driver $net] kind driver
        if {$kind ne "pin"} {
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
            return 0
        }
        if {[$source findITerm RESET_B] ne "NULL" || [$source findITerm CLK] ne "NULL"} {
            if {![has_reset $source]} {
                return 0
            }
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return 1
}

proc can_end {inst} {
    upvar first_stages first_stages followers followers
    set name [$inst getName]
    expr {$name ni $first_stages && $name ni $followers && [has_reset $inst] && [known_after_reset $inst]}
}

proc end_on_reset {chain} {
    upvar first_stages first_stages followers followers
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {[can_end $inst]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    return ""
}

set chains {}
set sym_flops [lsort -integer -index 1 [lmap inst [dict get $flops sym_clk] { list $inst {*}[flop_center $inst] }]]
set sym_chains [expr {$scan_chain_count - 1}]
set per_chain [expr {int(ceil(double([llength $sym_flops]) / $sym_chains))}]
for {set chain 0} {$chain < $sym_chains} {incr chain} {
    set strip [lmap entry [lrange $sym_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] { lindex $entry 0 }]
    dict set chains $chain [insert_followers [order_chain $strip]]
}
dict set chains $scan_cfg_chain [insert_followers [order_chain [dict get $flops cfg_clk]]]

# a strip of flops that no reset reaches (read data, held words) borrows its last flop from the nearest
# strip that has one to spare, the one nearest to the end of that strip's chain
set unended {}
dict for {chain insts} $chains {
    set ended [end_on_reset $insts]
    if {[llength $ended]} {
        dict set chains $chain $ended
    } elseif {$chain == $scan_cfg_chain} {
        error "scan: no flop with a reset to end chain $chain on"
    } else {
        lappend unended $chain
    }
}
foreach chain $unended {
    set donors [lsort -integer -index 0 [lmap other [dict keys $chains] {
        if {$other == $chain || $other == $scan_cfg_chain || $other in $unended} continue
        list [expr {abs($other - $chain)}] $other
    }]]
    set borrowed ""
    foreach entry $donors {
        set other [lindex $entry 1]
        set donor [dict get $chains $other]
        for {set index [expr {[llength $donor] - 2}]} {$index >= 0} {incr index -1} {
            if {[can_end [lindex $donor $index]]} {
                set borrowed [lindex $donor $index]
                dict set chains $other [lreplace $donor $index $index]
                break
            }
        }
        if {$borrowed ne ""} {
            break
        }
    }
    if {$borrowed eq ""} {
        error "scan: no flop with a reset to end chain $chain on"
    }
    puts "scan: chain $chain ends on [$borrowed getName], taken from chain $other"
    dict set chains $chain [concat [dict get $chains $chain] [list $borrowed]]
}

# stitch
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}
dict for {chain insts} $chains {
    if {![llength $insts]} {
        error "scan: chain $chain is empty"
    }
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $in_port connect $port_net
    }

    # the chain hangs behind a port buffer, so the port sees one known load; timing repair would
    # otherwise remove it as a buffer on a short path
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    lassign [[lindex $insts 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
    }
    # the rtl ties the scan outputs low: the tie cell gives way to a buffer from the chain's last flop
    set port_net [$out_port getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $insts end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set last [lindex $insts end]
    puts "scan: chain $chain has [llength $insts] flops on [dict get $domain_of [[lindex $insts 0] getName]], ends at [$last getName]"
}
puts "scan: [dict size $follower] synchronizer first stages kept beside their second stage"
puts "scan: $spare_flops spare flops left out of the chains"
