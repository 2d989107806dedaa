source [file join [file dirname [info script]] load.tcl]

# parasitics of the views first, so that the constraints are read as sign-off reads them
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

# port budgets count from the register nearest the mean arrival, late for -max and early for -min delays
set corner $::env(FLOW_CORNER)
set out [open $::env(FLOW_OUT) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [at_mean_arrival $name]
    if {[lindex $reference 2] ne "-reference_pin"} {
        error "arrivals: $name has no reference register: $reference"
    }
    set pin [lindex $reference 3]
    set mean [mean_clock_arrival $name $corner]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [format "%s %.4f %.4f %.4f %s" $name $mean $early $late [get_full_name $pin]]
}
close $out
