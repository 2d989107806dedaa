# late arrival of the rising sym_clk edge at the slow corner, derates included
proc sym_clk_arrival {pin} {
    sta::with_output_to_variable report { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(sym_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
        error "clock: no sym_clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_clock_gate {inst} {
    return [string match *slgcp* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# tree nets below a net by depth through buffers alone, the net itself at depth 0
proc tree_levels {net} {
    set level [list $net]
    set levels {}
    while {[llength $level]} {
        lappend levels $level
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set level $next
    }
    return $levels
}

# clock pins below a net through buffers alone, gates kept apart
proc tree_sinks {net {kind sinks}} {
    set found {}
    foreach level [tree_levels $net] {
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [is_tree_buffer $inst]} {
                    continue
                }
                if {[is_clock_gate $inst] == ($kind eq "gates")} {
                    lappend found $iterm
                }
            }
        }
    }
    return $found
}

# every sym_clk flop and both clock pins of every sram, as {arrival kind pin} sorted by arrival
proc sym_clk_sink_arrivals {} {
    set sinks {}
    foreach pin [all_registers -clock sym_clk -edge_triggered -clock_pins] {
        if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sinks flop $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach clock_pin {A_CLK A_BIST_CLK} {
                lappend sinks sram [get_pins [$inst getName]/$clock_pin]
            }
        }
    }
    set arrivals {}
    foreach {kind pin} $sinks {
        lappend arrivals [list [sym_clk_arrival $pin] $kind [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

# advance of each sram clock on its own read-data flops, as {wrapper clock count mean earliest}
proc sram_advances {arrival_at} {
    set advances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getName]
        set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
        set read_arrivals {}
        dict for {pin arrival} $arrival_at {
            if {[string match $wrapper.rdata_q* $pin]} {
                lappend read_arrivals $arrival
            }
        }
        if {![llength $read_arrivals]} {
            error "clock: no read-data flops found for $macro"
        }
        lappend advances [list $wrapper [dict get $arrival_at $macro/A_CLK] [llength $read_arrivals] \
            [mean $read_arrivals] [tcl::mathfunc::min {*}$read_arrivals]]
    }
    return $advances
}

# the sym_clk registers next to the ports, as the port budgets count from their mean
proc port_register_arrivals {arrival_at} {
    global asynchronous_ports
    set port_pins {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in [concat sym_clk cfg_clk $asynchronous_ports]} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {[llength $clock_pin] && [dict exists $arrival_at [get_full_name $clock_pin]]} {
                dict set port_pins [get_full_name $clock_pin] 1
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[dict exists $arrival_at [get_full_name $pin]]} {
                dict set port_pins [get_full_name $pin] 1
            }
        }
    }
    return [lmap pin [dict keys $port_pins] {dict get $arrival_at $pin}]
}

# each sym_clk gate's tap, the buffer level of the tap tree that it hangs on, the buffer levels of its own
# tree, and the mean arrival of its sinks against that of the tap's ungated sinks; a gate that reaches the
# tap through another gate, or whose own tree holds a gate, is an error
proc gate_figures {arrival_at} {
    set figures {}
    set tap_means [dict create]
    foreach gate [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $gate]} {
            continue
        }
        set name [$gate getName]
        set net [[$gate findITerm CLK] getNet]
        set level 0
        while {![llength [$net getBTerms]]} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                error "clock: $name hangs on [$net getName], which no tap buffer drives"
            }
            if {[string match clock_tap_* [$driver getName]]} {
                break
            }
            if {[is_clock_gate $driver]} {
                error "clock: $name is clocked through the gate [$driver getName]"
            }
            if {![is_tree_buffer $driver]} {
                error "clock: $name hangs below [$driver getName], which is no tree buffer"
            }
            incr level
            set net [[$driver findITerm A] getNet]
        }
        if {[llength [$net getBTerms]]} {
            if {[[lindex [$net getBTerms] 0] getName] eq "sym_clk"} {
                error "clock: $name hangs above the taps"
            }
            continue
        }
        set tap [string range [$driver getName] [string length clock_tap_] end]
        set clock [[$gate findITerm GCLK] getNet]
        if {[llength [tree_sinks $clock gates]]} {
            error "clock: $name clocks another gate"
        }
        if {![dict exists $tap_means $tap]} {
            set tap_arrivals [lmap iterm [tree_sinks [[$driver findITerm X] getNet]] {
                dict get $arrival_at [get_full_name [iterm_pin $iterm]]
            }]
            dict set tap_means $tap [mean $tap_arrivals]
        }
        set arrivals [lmap iterm [tree_sinks $clock] {dict get $arrival_at [get_full_name [iterm_pin $iterm]]}]
        lappend figures [list $name $tap [expr {[llength [tree_levels $clock]] - 1}] $level [llength $arrivals] \
            [mean $arrivals] [dict get $tap_means $tap]]
    }
    return [lsort -index 0 $figures]
}
