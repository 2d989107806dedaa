source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_scaled_parasitics [file dirname $::env(FLOW_IN)] clock

# sinks: every sym_clk flop and both clock pins of every sram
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

# late arrival of the rising edge at the slow corner, derates included
set arrivals {}
foreach {kind pin} $sinks {
    sta::with_output_to_variable report { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(sym_clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
        error "clock: no sym_clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $late $kind [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_kind earliest_pin
lassign [lindex $arrivals end] latest latest_kind latest_pin
set skew [expr {$latest - $earliest}]
set counts {flop 0 sram 0}
foreach entry $arrivals {
    dict incr counts [lindex $entry 1]
}

set arrival_at [dict create]
foreach entry $arrivals {
    dict set arrival_at [lindex $entry 2] [lindex $entry 0]
}

puts [format "clock: %d flops and %d sram clock pins on sym_clk" [dict get $counts flop] [dict get $counts sram]]
puts [format "clock: earliest %.3f ns at %s (%s)" $earliest $earliest_pin $earliest_kind]
puts [format "clock: latest %.3f ns at %s (%s)" $latest $latest_pin $latest_kind]
puts [format "FIGURE sym_clk_insertion_ns %.3f" $latest]
puts [format "FIGURE sym_clk_skew_ns %.3f" $skew]

# advance of each sram clock against its own read-data flops
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getName]
    set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
    set clock_arrival [dict get $arrival_at $macro/A_CLK]
    set read_arrivals {}
    dict for {pin arrival} $arrival_at {
        if {[string match $wrapper.rdata_q* $pin]} {
            lappend read_arrivals $arrival
        }
    }
    if {![llength $read_arrivals]} {
        error "clock: no read-data flops found for $macro"
    }
    set mean [expr {[tcl::mathop::+ {*}$read_arrivals] / double([llength $read_arrivals])}]
    set first [tcl::mathfunc::min {*}$read_arrivals]
    puts [format "clock: %-18s A_CLK %.3f ns, %d read flops mean %.3f earliest %.3f, advance %.3f on the mean, %.3f on the earliest" \
        $wrapper $clock_arrival [llength $read_arrivals] $mean $first [expr {$mean - $clock_arrival}] [expr {$first - $clock_arrival}]]
}

# spread of the sym_clk registers next to the ports, as the port budgets count from their mean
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
set port_arrivals {}
foreach pin [dict keys $port_pins] {
    lappend port_arrivals [dict get $arrival_at $pin]
}
set port_spread [expr {[tcl::mathfunc::max {*}$port_arrivals] - [tcl::mathfunc::min {*}$port_arrivals]}]
puts [format "clock: %d port registers from %.3f to %.3f ns" [llength $port_arrivals] \
    [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
puts [format "FIGURE sym_clk_port_spread_ns %.3f" $port_spread]

set misses 0
if {$latest > $clock_insertion_limit_ns} {
    puts "clock: insertion delay is over its limit of $clock_insertion_limit_ns ns"
    incr misses
}
if {$skew > $clock_skew_limit_ns} {
    puts "clock: skew is over its limit of $clock_skew_limit_ns ns"
    incr misses
}
exit [expr {$misses > 0}]
