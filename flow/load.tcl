source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

set_thread_count $thread_count

# options that only the installed layout tool takes
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# libraries, slow corner for setup and fast for hold; a session may ask for one corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $lef_dir/$macro.lef
}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [set ${corner}_lib]
    foreach macro $sram_macros {
        read_liberty -corner $corner $pdk_refs/sg13g2_sram/lib/${macro}_[set sram_${corner}_suffix].lib
    }
}

# the platform's layer and wire values at each corner, capacitance scaled as sign-off scales extraction
proc set_corner_wires {} {
    global rc_script corners
    source $rc_script
    set source [open $rc_script]
    set lines [split [read $source] \n]
    close $source
    foreach corner $corners {
        set factor [set ::${corner}_cap_factor]
        foreach line $lines {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(-layer \S+|-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                    $line -> command target resistance capacitance]} {
                $command -corner $corner {*}$target -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            } elseif {[regexp {^\s*set_layer_rc\s+(-via \S+)\s+-resistance\s+(\S+)\s*$} $line -> target resistance]} {
                set_layer_rc -corner $corner {*}$target -resistance $resistance
            } elseif {[regexp {^\s*set_} $line]} {
                error "wires: unread line in $rc_script: $line"
            }
        }
    }
}

# routed wires extracted once, then scaled and read at each corner; NAME.spef stays as extracted
proc read_scaled_parasitics {out_dir name} {
    global rc_rules corners
    extract_parasitics -ext_model_file $rc_rules
    write_spef $out_dir/$name.spef
    foreach corner $corners {
        exec python3 $::flow_dir/spef_scale.py $out_dir/$name.spef [set ::${corner}_cap_factor] \
            -o $out_dir/${name}_$corner.spef
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
}

# worst setup at the slow corner and hold at the fast one, as the run records compare them with sign-off
proc report_stage_slacks {stage} {
    foreach {check corner} {max slow min fast} {
        set slack [worst_slack -$check -corner $corner]
        puts [format "stage %s: %s %s %.3f" $stage [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
    }
}
