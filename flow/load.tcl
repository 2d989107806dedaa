source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# libraries
read_lef $tech_lef
read_lef $cell_lef
foreach macro $sram_macros {
    read_lef $lef_dir/$macro.lef
}
read_liberty $slow_lib
foreach macro $sram_macros {
    read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
