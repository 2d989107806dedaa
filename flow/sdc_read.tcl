source [file join [file dirname [info script]] settings.tcl]

set corner $::env(SDC_CORNER)
read_liberty [set ${corner}_lib]
foreach macro $sram_macros {
    read_liberty $pdk_refs/sg13g2_sram/lib/${macro}_[set sram_${corner}_suffix].lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
if {[info exists ::env(SDC_SPEF)]} {
    read_spef $::env(SDC_SPEF)
}

read_sdc $::env(SDC_FILE)
check_setup -verbose
puts "sdc: read $::env(SDC_FILE) at the $corner corner"
