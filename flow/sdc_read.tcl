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
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_input_delay -loops -generated_clocks

# the spare flip-flops have their clock pins tied low, so they are the only registers without a clock
close [file tempfile path]
check_setup -verbose -no_clock > $path
set file [open $path]
set report [read $file]
close $file
file delete $path
set spares 0
foreach line [split $report \n] {
    set pin [string trim $line]
    if {[string match spare_*/CLK $pin]} {
        incr spares
    } elseif {[regexp {^\S+/\S+$} $pin]} {
        puts "Warning: $pin is an unclocked register pin"
    }
}
puts "sdc: $spares spare flip-flops left unclocked"
puts "sdc: read $::env(SDC_FILE) at the $corner corner"
