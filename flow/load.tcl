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
    set libraries [list [set ${corner}_lib]]
    foreach macro $sram_macros {
        lappend libraries $pdk_refs/sg13g2_sram/lib/${macro}_[set sram_${corner}_suffix].lib
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
    set corner_libraries($corner) $libraries
}

# timing scenes and the corner that each takes its libraries and wires from; read_modes adds the shift scenes
set scene_corners {}
foreach corner $corners {
    dict set scene_corners $corner $corner
}

# the functional constraints time the corners' own scenes, the shift constraints scenes of their own (shift_slow,
# shift_fast), so that every report and repair covers both modes; reading again keeps the scenes
set shift_sdc [file normalize [file join $flow_dir .. constraints shift.sdc]]
if {[info exists ::env(FLOW_SHIFT_SDC)]} {
    set shift_sdc $::env(FLOW_SHIFT_SDC)
}

proc read_modes {} {
    global corners corner_libraries scene_corners shift_sdc

    # the first named mode takes over the default one and drops what was read into it, so func is read first
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $shift_sdc
    foreach corner $corners {
        if {![dict exists $scene_corners shift_$corner]} {
            define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
            dict set scene_corners shift_$corner $corner
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode shift
        set_propagated_clock [all_clocks]
    }
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# the platform's layer and wire values at each corner, capacitance scaled as sign-off scales extraction
proc set_corner_wires {} {
    global rc_script scene_corners
    source $rc_script
    set source [open $rc_script]
    set lines [split [read $source] \n]
    close $source
    dict for {scene corner} $scene_corners {
        set factor [set ::${corner}_cap_factor]
        foreach line $lines {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(-layer \S+|-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                    $line -> command target resistance capacitance]} {
                $command -corner $scene {*}$target -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            } elseif {[regexp {^\s*set_layer_rc\s+(-via \S+)\s+-resistance\s+(\S+)\s*$} $line -> target resistance]} {
                set_layer_rc -corner $scene {*}$target -resistance $resistance
            } elseif {[regexp {^\s*set_} $line]} {
                error "wires: unread line in $rc_script: $line"
            }
        }
    }
}

# routed wires extracted once, then scaled and read at each corner; NAME.spef stays as extracted
proc read_scaled_parasitics {out_dir name} {
    global rc_rules corners scene_corners
    extract_parasitics -ext_model_file $rc_rules
    write_spef $out_dir/$name.spef
    foreach corner $corners {
        exec python3 $::flow_dir/spef_scale.py $out_dir/$name.spef [set ::${corner}_cap_factor] \
            -o $out_dir/${name}_$corner.spef
    }
    dict for {scene corner} $scene_corners {
        read_spef -corner $scene $out_dir/${name}_$corner.spef
    }
}

# worst setup at the slow corner and hold at the fast one in each mode, as the run records compare them with sign-off
proc report_stage_slacks {stage} {
    global scene_corners
    foreach {mode prefix} {func "" shift "shift "} {
        foreach {check corner} {max slow min fast} {
            set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
            if {![dict exists $scene_corners $scene]} {
                continue
            }
            set slack [worst_slack -$check -scene $scene]
            puts [format "stage %s: %s%s %s %.3f" $stage $prefix [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
        }
    }
}
