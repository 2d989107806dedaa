source [file join [file dirname [info script]] load.tcl]

# a routed database with its own extraction, or a bare netlist
set design_in $::env(FLOW_IN)
if {[string match *.odb $design_in]} {
    read_db $design_in
} else {
    read_verilog $design_in
    link_design $::env(FLOW_TOP)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {[string match *.odb $design_in]} {
    read_scaled_parasitics [file dirname $design_in] reset
}

# the timer skips clear and preset arcs by default, so a port that a reset clears directly has an
# untimed path; with the arcs on, every such path shows up and none may reach an output
set sta_preset_clear_arcs_enabled 1

set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
    error "reset: no asynchronous clear or preset pin found, so nothing was checked"
}

# scan_out carries nothing in the functional mode, and in shift the resets follow their pins
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
if {[llength $outputs] == 0} {
    error "reset: no output port found"
}

set paths [find_timing_paths -through $async_pins -to $outputs -path_delay max \
               -group_path_count [llength $outputs] -endpoint_path_count 1 -unique_paths_to_endpoint]
set misses 0
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "reset: %s is driven through a clear or preset from %s, slack %.3f ns" \
              $endpoint $startpoint [get_property $path slack]]
    incr misses
}
puts [format "reset: %d asynchronous pins, %d output ports checked, %d reached through a clear or preset" \
          [llength $async_pins] [llength $outputs] $misses]
exit [expr {$misses > 0}]
