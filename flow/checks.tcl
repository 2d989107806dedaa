source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name count detail} {
    global failures
    if {$count} {
        incr failures
        puts "check $name: FAIL ($count) $detail"
    } else {
        puts "check $name: pass $detail"
    }
}

# constraints that match nothing, in every mode
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::unchecked_COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
foreach sdc [list $::env(FLOW_FUNC_SDC) $::env(FLOW_SHIFT_SDC)] {
    set ::unmatched {}
    read_sdc $sdc
    verdict "sdc matches [file tail $sdc]" [llength $::unmatched] [join $::unmatched "; "]
}

# unconstrained endpoints, functional mode
read_sdc $::env(FLOW_FUNC_SDC)
set_corner_wires
estimate_parasitics -placement
sta::with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set count 0
regexp {There are (\d+) unconstrained endpoints} $report -> count
verdict "unconstrained endpoints" $count [string trim [string map {\n " "} [lrange [split $report \n] 1 10]]]

# macros: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend illegal "[$inst getName] unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] off the grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict "macros legal" [llength $illegal] "[llength $macros] macros [join $illegal {; }]"

# supplies
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins connected" [llength $floating] [join [lrange $floating 0 9] "; "]
foreach net {VDD VSS} {
    set broken [expr {[catch { check_power_grid -net $net } connected] || $connected != 1}]
    verdict "grid $net" $broken ""

}

if {$failures} {
    exit 1
}
