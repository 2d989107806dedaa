# reset, scan-enable and test-mode distribution nets, found from the synchronizers and the test ports

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# root nets of a domain's synchronizer: the outputs of the cells that read its last two stages, through any
# repeaters on the stages' own nets
proc synchronizer_roots {domain} {
    set block [ord::get_db_block]
    set stages {}
    foreach inst [$block getInsts] {
        if {[regexp "(^|\\.)u_rst_${domain}\\.stage(\[23\])_q" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
            lappend stages $inst
        }
    }
    if {[llength $stages] != 2} {
        error "reset: found [llength $stages] of the two last stages of u_rst_$domain"
    }
    set roots {}
    foreach stage $stages {
        set nets [list [[$stage findITerm Q] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                if {[lsearch -exact $stages $inst] >= 0} {
                    continue
                }
                if {[is_repeater $inst]} {
                    lappend nets [repeater_output $inst]
                    continue
                }
                set out [repeater_output $inst]
                if {$out ne "NULL" && [lsearch -exact $roots $out] < 0 && ![string match *sdf* [[$inst getMaster] getName]]} {
                    lappend roots $out
                }
            }
        }
    }
    return $roots
}

# the net behind a port's input buffer
proc port_root {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        return [repeater_output [[lindex $loads 0] getInst]]
    }
    return $net
}

# every distribution net by name, with its domain and root
proc distribution_roots {} {
    set roots {}
    foreach domain {sym cfg} {
        foreach net [synchronizer_roots $domain] {
            lappend roots [list u_rst_$domain $net]
        }
    }
    foreach port {scan_en test_mode} {
        lappend roots [list $port [port_root $port]]
    }
    return $roots
}

# repeaters and loads below a root: each load with its level (repeaters above it) and each repeater with its
# level and the number of repeaters that it drives
proc distribution_tree {root} {
    set loads {}
    set repeaters {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set child [repeater_output $inst]
                set children 0
                foreach load [net_loads $child] {
                    incr children [is_repeater [$load getInst]]
                }
                lappend repeaters [list $inst [expr {$level + 1}] $children $net]
                lappend queue [list $child [expr {$level + 1}]]
            } else {
                lappend loads [list $iterm $level]
            }
        }
    }
    return [list $loads $repeaters]
}

# the longest run of repeaters in which each drives exactly one further repeater, as a repair string leaves
proc longest_string {repeaters} {
    set driven_by [dict create]
    set single [dict create]
    foreach entry $repeaters {
        lassign $entry inst level children net
        dict set single $inst [expr {$children == 1}]
        set output [repeater_output $inst]
        foreach load [net_loads $output] {
            if {[is_repeater [$load getInst]]} {
                dict set driven_by [$load getInst] $inst
            }
        }
    }
    set longest 0
    foreach entry $repeaters {
        set inst [lindex $entry 0]
        set run 1
        set above $inst
        while {[dict exists $driven_by $above] && [dict get $single [dict get $driven_by $above]]} {
            set above [dict get $driven_by $above]
            incr run
        }
        set longest [expr {max($longest, $run)}]
    }
    return $longest
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc load_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc worst_path_slack {pins delay scene} {
    set paths [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    return [get_property [lindex $paths 0] slack]
}

# late arrival of the rising clock edge at a pin, zero while the clocks are ideal
proc launch_arrival {pin clock scene} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0.0
    }
    sta::with_output_to_variable report { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $report -> late]} {
        error "reset: no $clock arrival at [get_full_name $pin]"
    }
    return $late
}

# figures of every distribution net in the given scenes. The aim of a clear net is on the tree's own delay,
# from the clock edge at its synchronizer's last stage to the latest clear pin, at the slow corner in the
# functional mode: at most reset_delay_share of the clock's period less reset_period_deduction_ns. No tree
# may hold a longer run of single repeaters than string_limit, and recovery and removal must be met in
# every scene. Returns the number of missed aims.
proc distribution_report {scenes string_limit} {
    global reset_delay_share reset_period_deduction_ns
    set misses 0
    set checked 0
    set dbu [[ord::get_db_block] getDefUnits]
    foreach entry [distribution_roots] {
        lassign $entry source root
        lassign [distribution_tree $root] loads repeaters
        set name [$root getName]
        set driver [driver_iterm $root]
        if {$driver ne "NULL"} {
            lassign [iterm_point $driver] driver_x driver_y
        } else {
            lassign {0 0} driver_x driver_y
            foreach bterm [$root getBTerms] {
                lassign [$bterm getFirstPinLocation] found driver_x driver_y
            }
        }

        # structure
        set clears {}
        set levels 0
        set farthest {}
        set farthest_distance -1
        foreach load $loads {
            lassign $load iterm level
            set levels [expr {max($levels, $level)}]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend clears [load_pin $iterm]
                lassign [iterm_point $iterm] x y
                set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
                if {$distance > $farthest_distance} {
                    set farthest_distance $distance
                    set farthest [load_pin $iterm]
                }
            }
        }
        set fullest 0
        foreach repeater $repeaters {
            set fullest [expr {max($fullest, [llength [net_loads [repeater_output [lindex $repeater 0]]]])}]
        }
        set string [longest_string $repeaters]
        puts [format "reset: %-10s %-26s %5d loads, %4d clear pins, %4d repeaters, %2d levels, longest string %2d, fullest repeater net %d" \
                  $source $name [llength $loads] [llength $clears] [llength $repeaters] $levels $string $fullest]
        set planned [expr {[llength $clears] > 0 || $source in {scan_en test_mode}}]
        if {$planned} {
            puts [format "FIGURE reset_%s_string %d" $source $string]
            if {$string > $string_limit} {
                puts "reset: $name holds a string of $string repeaters, over its aim of $string_limit"
                incr misses
            }
        }
        if {[llength $clears] == 0} {
            continue
        }
        incr checked

        # arrival at the farthest clear pin and the latest one in the first scene
        set scene [lindex $scenes 0]
        set paths [find_timing_paths -to $clears -path_delay max -scenes $scene \
                       -group_path_count [llength $clears] -endpoint_path_count 1]
        if {[llength $paths] != [llength $clears]} {
            puts "reset: $name has [llength $clears] clear pins but [llength $paths] timed recovery paths in $scene"
            incr misses
        }
        set latest -1e9
        set latest_pin {}
        set farthest_arrival none
        foreach path $paths {
            set arrival [get_property $path arrival]
            set pin [get_full_name [get_property $path endpoint]]
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin $pin
            }
            if {$pin eq [get_full_name $farthest]} {
                set farthest_arrival [format %.3f $arrival]
            }
        }
        puts [format "reset: %-10s farthest clear pin %s, %.1f um from the synchronizer, arrival %s ns in %s" \
                  $source [get_full_name $farthest] $farthest_distance $farthest_arrival $scene]
        puts [format "reset: %-10s latest arrival %.3f ns at %s in %s" $source $latest $latest_pin $scene]

        # recovery and removal; the aim holds in the functional mode at the slow corner
        set clock [expr {$source eq "u_rst_cfg" ? "cfg_clk" : "sym_clk"}]
        foreach scene $scenes {
            set recovery [worst_path_slack $clears max $scene]
            set removal [worst_path_slack $clears min $scene]
            if {$recovery eq "" || $removal eq ""} {
                puts "reset: $name has no timed recovery or removal check in $scene"
                incr misses
                continue
            }
            puts [format "reset: %-10s %-11s recovery %+.3f ns, removal %+.3f ns" $source $scene $recovery $removal]
            puts [format "FIGURE reset_%s_%s_recovery_ns %.3f" $source $scene $recovery]
            puts [format "FIGURE reset_%s_%s_removal_ns %.3f" $source $scene $removal]
            if {$removal < 0 || $recovery < 0} {
                puts "reset: $name misses recovery or removal in $scene"
                incr misses
            }
            if {$scene eq "slow"} {
                set start {}
                foreach pin [get_pins -of_objects [get_cells -of_objects [get_property [lindex $paths 0] startpoint]]] {
                    if {[string match */CLK [get_full_name $pin]]} {
                        set start $pin
                    }
                }
                set delay [expr {$latest - [launch_arrival $start $clock $scene]}]
                set aim [expr {$reset_delay_share * ([get_property [get_clocks $clock] period] - $reset_period_deduction_ns)}]
                puts [format "reset: %-10s tree delay %.3f ns from the synchronizer's clock edge, aim %.3f ns, in %s" $source $delay $aim $scene]
                puts [format "FIGURE reset_%s_delay_ns %.3f" $source $delay]
                if {$delay > $aim} {
                    puts "reset: $name misses its delay aim in $scene"
                    incr misses
                }
            }
        }
    }
    if {$checked != 2} {
        puts "reset: found clear pins below $checked of the two synchronizers"
        incr misses
    }
    return $misses
}
