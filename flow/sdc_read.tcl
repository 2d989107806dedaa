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
check_setup -verbose -multiple_clock -no_input_delay -loops -generated_clocks

proc listed_pins {args} {
    close [file tempfile path]
    check_setup -verbose {*}$args > $path
    set file [open $path]
    set report [read $file]
    close $file
    file delete $path
    set pins {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {[regexp {^\S+$} $name] && [llength [split $line]] > 1} {
            lappend pins $name
        }
    }
    return $pins
}

# the spare flip-flops have their clock pins tied low, so they are the only registers without a clock
set spares 0
foreach pin [listed_pins -no_clock] {
    if {[string match spare_*/CLK $pin]} {
        incr spares
    } elseif {[regexp {^\S+/\S+$} $pin]} {
        puts "Warning: $pin is an unclocked register pin"
    }
}

# an endpoint fed only by macros whose clock a mode stops (the read-data flops in shift) holds its value,
# and no constraint can give it an arrival short of clocking the macro or an input delay on the macro's
# output pin, which sign-off bars, so such endpoints are counted apart and nothing else is let through
set held 0
foreach name [listed_pins -unconstrained_endpoints] {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    set starts {}
    if {$endpoint ne ""} {
        set starts [get_fanin -to $endpoint -startpoints_only -flat]
    }
    set macro_only [expr {[llength $starts] > 0}]
    foreach start $starts {
        set cell [get_cells -quiet -of_objects $start]
        if {$cell eq "" || [get_property $cell ref_name] ni $sram_macros
                || [get_property [get_pins [get_full_name $cell]/A_CLK] clocks] ne ""} {
            set macro_only 0
            break
        }
    }
    if {$macro_only} {
        incr held
    } else {
        puts "Warning: $name is an unconstrained endpoint"
    }
}
puts "sdc: $spares spare flip-flops left unclocked"
puts "sdc: $held endpoints fed only by macros without a clock in this mode"
puts "sdc: read $::env(SDC_FILE) at the $corner corner"
