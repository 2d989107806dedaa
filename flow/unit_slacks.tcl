source [file join [file dirname [info script]] load.tcl]

# worst setup slack at the slow corner by unit, on a placed database with estimated wires or a routed one
# with the scaled parasitics that its stage wrote
read_db $::env(FLOW_IN)
set stage_dir [file dirname $::env(FLOW_IN)]
if {[file exists $stage_dir/${design_top}_slow.spef]} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $stage_dir/${design_top}_$corner.spef
    }
} else {
    read_sdc $::env(FLOW_SDC)
    set_corner_wires
    if {[llength [get_cells -quiet -hierarchical *cts*]] || [llength [get_cells -quiet clkbuf*]]} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}

# endpoints by the unit instance that holds them, below the two-lane wrapper where there is one; ports and glue
# at the top count as the top
set margin [expr {[info exists ::env(FLOW_MARGIN)] ? $::env(FLOW_MARGIN) : 0.0}]
set units {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
        continue
    }
    set name [get_full_name $pin]
    set unit [expr {[regexp {^(?:u_frx\.)?(?:g_lane_1\.)?(u_[a-z0-9_]+)\.} $name -> prefix] ? $prefix : $design_top}]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack $name 0 0]
    }
    lassign [dict get $units $unit] worst worst_pin count failing
    incr count
    if {$slack < $margin} {
        incr failing
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $name
    }
    dict set units $unit [list $worst $worst_pin $count $failing]
}
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst worst_pin count failing
    puts [format "unit %-12s worst %7.3f ns  below %.2f: %4d of %5d  at %s" $unit $worst $margin $failing $count $worst_pin]
}

# read-data flops of every sram against their macro
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
    set pins [get_pins -quiet "${wrapper}.rdata_q*/D"]
    if {![llength $pins]} {
        error "unit slacks: no read-data flops found for [$inst getName]"
    }
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "read %-12s worst %7.3f ns into %d read-data flops" $wrapper $worst [llength $pins]]
}
