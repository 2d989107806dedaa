source [file join [file dirname [info script]] settings.tcl]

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
