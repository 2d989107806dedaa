source [file join [file dirname [info script]] load.tcl]

# a routed database, or a bare netlist
set design_in $::env(FLOW_IN)
if {[string match *.odb $design_in]} {
    read_db $design_in
} else {
    read_verilog $design_in
    link_design $::env(FLOW_TOP)
}

# path exceptions are recorded while the constraints are read, and applied below one at a time
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}
foreach command $exception_commands {
    rename $command ::applied_$command
    proc $command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND $args [dict get [info frame -1] cmd]]
    }]
}
set sdc $::env(FLOW_SDC)
set mode [file rootname [file tail $sdc]]
read_sdc $sdc

set sdc_file [open $sdc]
set sdc_lines [lmap line [split [read $sdc_file] \n] { string trim $line }]
close $sdc_file
set written [llength [lsearch -all -regexp $sdc_lines "^([join $exception_commands |])\\s"]]
if {$written != [llength $exceptions]} {
    puts "exceptions: $mode holds $written exceptions, but [llength $exceptions] were read"
    exit 1
}
if {![llength [get_clocks -quiet sym_clk]]} {
    puts "exceptions: $mode has no clock sym_clk"
    exit 1
}
set timed [llength [find_timing_paths -from [get_clocks sym_clk] -to [get_clocks sym_clk] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1]]
puts "exceptions: $mode: $timed endpoints timed from sym_clk to sym_clk without the exceptions"
if {$timed == 0} {
    puts "exceptions: $mode has no path from sym_clk to sym_clk, so nothing was checked"
    exit 1
}

# paths from the reset pins are reported apart, because their input delay only gives the bound on
# them a reference edge
set asynchronous_pins [lmap port [get_ports -quiet $asynchronous_ports] { get_full_name $port }]

# each exception in turn is replaced by a bound of 1000 ns over the same points, which no real
# path of either mode comes near, so a slack above 500 ns marks exactly the paths that it covers
set probe_ns 1000.0
set covered_ns 500.0
set total 0
set sym_paths 0
set failures 0
foreach exception $exceptions {
    lassign $exception command arguments text
    set label "$mode line [expr {[lsearch -exact $sdc_lines [string trim [lindex [split $text \n] 0]]] + 1}]"
    if {$command eq "set_clock_groups"} {
        puts "exceptions: $label: clock groups can't be probed: $text"
        incr failures
        continue
    }

    set points {}
    set sides {max min}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend points $word [lindex $arguments [incr index]]
        } elseif {$word eq "-setup"} {
            set sides max
        } elseif {$word eq "-hold"} {
            set sides min
        }
    }
    if {$command eq "set_max_delay"} {
        set sides max
    } elseif {$command eq "set_min_delay"} {
        set sides min
    }

    set endpoints {}
    set groups {}
    set asynchronous {}
    foreach side $sides {
        if {$side eq "max"} {
            ::applied_set_max_delay $probe_ns {*}$points
        } else {
            ::applied_set_min_delay [expr {-$probe_ns}] {*}$points
        }

        foreach end [find_timing_paths -path_delay $side -slack_min $covered_ns \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $end endpoint]]
            if {![dict exists $endpoints $endpoint]} {
                dict set endpoints $endpoint 1
                regsub {(\[\d+\])*(\$\S*)?(/\w+)?$} $endpoint {} group
                dict incr groups $group
            }
        }

        foreach end [find_timing_paths -from [get_clocks sym_clk] -to [get_clocks sym_clk] -path_delay $side \
                         -slack_min $covered_ns -group_path_count 1000000 -endpoint_path_count 1] {
            set startpoint [get_full_name [get_property $end startpoint]]
            set endpoint [get_full_name [get_property $end endpoint]]
            if {$startpoint in $asynchronous_pins} {
                dict set asynchronous $endpoint 1
                continue
            }
            puts "exceptions: $label: $text covers the sym_clk path from $startpoint to $endpoint ($side)"
            incr sym_paths
        }

        unset_path_exceptions [expr {$side eq "max" ? "-setup" : "-hold"}] {*}$points
    }

    set count [dict size $endpoints]
    incr total $count
    set note [expr {[dict size $asynchronous] ? ", [dict size $asynchronous] from an asynchronous pin" : ""}]
    puts "exceptions: $label: $text covers $count endpoints$note"
    foreach group [lsort [dict keys $groups]] {
        puts [format "exceptions: %s:     %5d %s" $label [dict get $groups $group] $group]
    }
    if {$count == 0} {
        puts "exceptions: $label covers no endpoint, so its probe saw nothing"
        incr failures
    }
}

puts "exceptions: $mode: [llength $exceptions] exceptions, $total endpoints covered, $sym_paths sym_clk to sym_clk paths among them"
exit [expr {$sym_paths + $failures > 0}]
