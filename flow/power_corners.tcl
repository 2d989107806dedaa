source [file join [file dirname [info script]] load.tcl]

# workload power of the routed layout at one corner, with the activity that sign-off's power check
# annotated from its run of the final netlist, on the flow's parasitics of that corner
read_def $::env(FLOW_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]
read_spef $::env(FLOW_SPEF)
namespace eval ::so {}
source $::env(FLOW_ACTIVITY)

sta::with_output_to_variable report { report_power -digits 6 }
puts $report
set groups {}
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        error "power: no $group line in the power report"
    }
    puts [format "power %s: %s %.3f mW" $corner [string tolower $group] [expr {[dict get $groups $group] * 1000}]]
}
