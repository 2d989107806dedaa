source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reset_nets.tcl]

# a routed database at the corner of the session, both modes, or a bare netlist
set design_in $::env(FLOW_IN)
if {[string match *.odb $design_in]} {
    read_db $design_in
} else {
    read_verilog $design_in
    link_design $::env(FLOW_TOP)
}
set ::clock_tree_built 1
read_modes
if {[string match *.odb $design_in]} {
    read_scaled_parasitics [file dirname $design_in] reset_tree
}
set corner [lindex $corners 0]

set misses [distribution_report [list $corner shift_$corner] $distribution_string_limit]
puts "reset: $misses missed aims at $corner"
exit [expr {$misses > 0}]
