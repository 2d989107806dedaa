source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_scaled_parasitics [file dirname $::env(FLOW_IN)] clock

# every sym_clk flop and both clock pins of every sram
set arrivals [sym_clk_sink_arrivals]
lassign [lindex $arrivals 0] earliest earliest_kind earliest_pin
lassign [lindex $arrivals end] latest latest_kind latest_pin
set skew [expr {$latest - $earliest}]
set counts {flop 0 sram 0}
set arrival_at [dict create]
foreach entry $arrivals {
    dict incr counts [lindex $entry 1]
    dict set arrival_at [lindex $entry 2] [lindex $entry 0]
}

puts [format "clock: %d flops and %d sram clock pins on sym_clk" [dict get $counts flop] [dict get $counts sram]]
puts [format "clock: earliest %.3f ns at %s (%s)" $earliest $earliest_pin $earliest_kind]
puts [format "clock: latest %.3f ns at %s (%s)" $latest $latest_pin $latest_kind]
puts [format "FIGURE sym_clk_insertion_ns %.3f" $latest]
puts [format "FIGURE sym_clk_skew_ns %.3f" $skew]

# advance of each sram clock against its own read-data flops
foreach advance [sram_advances $arrival_at] {
    lassign $advance wrapper clock_arrival count read_mean first
    puts [format "clock: %-18s A_CLK %.3f ns, %d read flops mean %.3f earliest %.3f, advance %.3f on the mean, %.3f on the earliest" \
        $wrapper $clock_arrival $count $read_mean $first [expr {$read_mean - $clock_arrival}] [expr {$first - $clock_arrival}]]
}

# each gate against the ungated sinks of its tap
foreach entry [gate_figures $arrival_at] {
    lassign $entry gate tap depth level count gate_mean tap_mean
    puts [format "clock: gate %s in tap %s, own depth %d, level %d, %d sinks mean %.3f ns, tap mean %.3f ns, %+.3f ns" \
        $gate $tap $depth $level $count $gate_mean $tap_mean [expr {$gate_mean - $tap_mean}]]
}

# spread of the sym_clk registers next to the ports, as the port budgets count from their mean
set port_arrivals [port_register_arrivals $arrival_at]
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
