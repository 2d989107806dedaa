source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(FLOW_OUT)/ir.spef
read_spef $::env(FLOW_OUT)/ir.spef

# stated power: every net toggles at the set activity per sym_clk cycle, slow corner
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity
sta::with_output_to_variable power_report { report_power -corner slow }
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power]} {
    error "ir: no total power reported"
}
puts [format "FIGURE ir_power_mw %.2f" [expr {$total_power * 1e3}]]

# feed only where the chip's TopMetal2 straps cross each net's TopMetal1 straps. The tool moves a source
# that misses the net to the nearest node of it, so every point must lie on one of the net's straps.
set channel [open $::env(FLOW_FEED)]
set feed_text [read $channel]
close $channel

set block [ord::get_db_block]
set units [$block getDefUnits]
set misses 0
foreach {net volts} [list VDD $slow_supply_volts VSS 0.0] {
    if {![regexp "sources\\.$net = \\\[\n(.*?)\n\\\]" $feed_text -> feed_body]} {
        error "ir: no feed points for $net in $::env(FLOW_FEED)"
    }
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    set vsrc_file $::env(FLOW_OUT)/ir_$net.vsrc
    set channel [open $vsrc_file w]
    set points 0
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $feed_body] {
        set covered 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x * $units >= $x0 && $x * $units <= $x1 && $y * $units >= $y0 && $y * $units <= $y1} {
                set covered 1
                break
            }
        }
        if {$layer ne "TopMetal1" || !$covered} {
            close $channel
            error "ir: $net feed point ($x, $y) lies on no TopMetal1 strap of $net"
        }
        puts $channel "$x, $y, $strap_top_width_um, $volts"
        incr points
    }
    close $channel
    if {$points == 0} {
        error "ir: no feed points for $net in $::env(FLOW_FEED)"
    }
    puts "ir: $net fed at $points points on [llength $straps] TopMetal1 straps"

    set voltage_file $::env(FLOW_OUT)/ir_$net.csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    sta::with_output_to_variable report {
        analyze_power_grid -net $net -corner slow -vsrc $vsrc_file -voltage_file $voltage_file
    }
    puts $report

    # worst drop from the pin voltages, which the report rounds to three digits
    set channel [open $voltage_file]
    gets $channel
    set drop ""
    while {[gets $channel line] >= 0} {
        set pin_drop [expr {abs($volts - [lindex [split $line ,] end])}]
        if {$drop eq "" || $pin_drop > $drop} {
            set drop $pin_drop
        }
    }
    close $channel
    if {$drop eq ""} {
        error "ir: no pin voltages written for $net"
    }
    set percent [expr {100.0 * $drop / $slow_supply_volts}]
    puts [format "FIGURE ir_drop_%s_pct %.3f" $net $percent]
    if {$percent > $ir_limit_percent} {
        puts "ir: $net drops over its limit of $ir_limit_percent %"
        incr misses
    }
}
exit [expr {$misses > 0}]
