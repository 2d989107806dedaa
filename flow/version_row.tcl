set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ties by bit
set ties {}
foreach inst [$block getInsts] {
    if {[regexp $version_tie_pattern [$inst getName] -> bit side]} {
        dict set ties $bit $side $inst
    }
}
if {[dict size $ties] != 8} {
    error "version row: ties of [dict size $ties] bits, not 8"
}

# the gates that read the version byte, where global placement put them
set load_x 0.0
set load_y 0.0
set loads 0
dict for {bit pair} $ties {
    dict for {side inst} $pair {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                set load_x [expr {$load_x + $x}]
                set load_y [expr {$load_y + $y}]
                incr loads
            }
        }
    }
}
if {$loads == 0} {
    error "version row: no gate reads the version byte"
}
set target_x [expr {$load_x / $loads}]
set target_y [expr {$load_y / $loads}]

# the row from the west: bit 0 first, each bit's tie-high then its tie-low
set order {}
set row_width 0
for {set bit 0} {$bit < 8} {incr bit} {
    foreach side {high low} {
        set inst [dict get $ties $bit $side]
        lappend order [list $inst $row_width]
        incr row_width [[$inst getMaster] getWidth]
    }
}

# keep-outs: macros with their halos, placement blockages and cells fixed before this
set halo [expr {round($macro_halo_um * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row positions on the site grid within reach of the readers, nearest first
set reach [expr {round($version_row_search_um * $dbu)}]
set candidates {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {abs($y - $target_y) > $reach} {
        continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {max([$box xMin], [$box xMin] + $site * round(($target_x - $row_width / 2.0 - $reach - [$box xMin]) / $site))}]
    set last [expr {min([$box xMax] - $row_width, $target_x + $reach)}]
    for {set x $first} {$x <= $last} {incr x $site} {
        set distance [expr {hypot($x + $row_width / 2.0 - $target_x, $y - $target_y)}]
        lappend candidates [list $distance $x $y [$box yMax] [$row getOrient]]
    }
}
set place {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x0 y0 - orient
    set x1 [expr {$x0 + $row_width}]
    set y1 [lindex $candidate 3]
    set free 1
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set free 0
            break
        }
    }
    if {$free} {
        set place $candidate
        break
    }
}
if {![llength $place]} {
    error "version row: no room within $version_row_search_um um of the ID read logic"
}

lassign $place distance x0 y0 - orient
foreach entry $order {
    lassign $entry inst offset
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $offset}] $y0
    $inst setPlacementStatus FIRM
}
puts [format "version row: 16 ties held at (%.2f, %.2f) um, %.2f um wide, %.1f um from the mean of %d readers" \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($row_width) / $dbu}] \
    [expr {$distance / $dbu}] $loads]
