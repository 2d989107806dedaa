source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)

# with a second corner loaded the model of one corner is written with the other's delays
if {$corners ne [list $corner]} {
    error "views: the session holds corners $corners, so run it with FLOW_CORNER alone"
}

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# the corner's own parasitics, scaled as sign-off scales them
read_scaled_parasitics $out_dir ${design_top}_extracted
file rename -force $out_dir/${design_top}_extracted_$corner.spef $out_dir/${design_top}_$corner.spef
file delete $out_dir/${design_top}_extracted.spef

# timing model of this corner alone, so that it carries its own clock to output
write_timing_model -corner $corner -library_name ${design_top}_$corner $out_dir/${design_top}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $out_dir/$design_top.lef
    write_verilog $out_dir/$design_top.v
}
