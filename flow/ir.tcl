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

# sources along the TopMetal1 straps, which are the block's supply pins
set misses 0
foreach {net volts} [list VDD $slow_supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
    sta::with_output_to_variable report {
        analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $::env(FLOW_OUT)/ir_$net.csv
    }
    puts $report
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)\s*V} $report -> drop]} {
        error "ir: no worst drop reported for $net"
    }
    set percent [expr {100.0 * abs($drop) / $slow_supply_volts}]
    puts [format "FIGURE ir_drop_%s_pct %.3f" $net $percent]
    if {$percent > $ir_limit_percent} {
        puts "ir: $net drops over its limit of $ir_limit_percent %"
        incr misses
    }
}
exit [expr {$misses > 0}]
