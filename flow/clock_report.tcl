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

puts [format "clock: %d flops and %d sram clock pins on sym_clk" [dict get $counts flop] [dict get $counts sram]]
puts [format "clock: earliest %.3f ns at %s (%s)" $earliest $earliest_pin $earliest_kind]
puts [format "clock: latest %.3f ns at %s (%s)" $latest $latest_pin $latest_kind]
puts [format "FIGURE sym_clk_insertion_ns %.3f" $latest]
puts [format "FIGURE sym_clk_skew_ns %.3f" $skew]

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
