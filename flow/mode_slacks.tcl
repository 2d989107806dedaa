source [file join [file dirname [info script]] load.tcl]

# setup and hold of one mode at every corner, on the scaled parasitics that the routed stage wrote
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [file dirname $::env(FLOW_IN)]/${design_top}_$corner.spef
}

set mode $::env(FLOW_MODE)
foreach corner $corners {
    foreach check {max min} {
        set slack [worst_slack -$check -corner $corner]
        puts [format "mode %s: %s %s %.3f" $mode [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
    }
}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
