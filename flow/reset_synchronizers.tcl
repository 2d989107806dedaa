set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# each synchronizer's three stages and its clear select, in one run of sites on the row nearest its reset pin
foreach {domain port} {sym sym_rst_n cfg cfg_rst_n} {
    set cells {}
    for {set stage 1} {$stage <= 3} {incr stage} {
        foreach inst [$block getInsts] {
            if {[regexp "(^|\\.)u_rst_${domain}\\.stage${stage}_q" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
                lappend cells $inst
            }
        }
    }
    foreach root [synchronizer_roots $domain] {
        lassign [distribution_tree $root] loads
        foreach load $loads {
            if {[[[lindex $load 0] getMTerm] getName] eq "RESET_B"} {
                lappend cells [[driver_iterm $root] getInst]
                break
            }
        }
    }
    if {[llength $cells] != 4} {
        error "reset: u_rst_$domain has [llength $cells] of its three stages and clear select"
    }
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }

    set pin_box [[[$block findBTerm $port] getBPins] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set reach [expr {round($synchronizer_search_um * $dbu)}]
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {abs($y - $pin_y) > $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set first [expr {max([$box xMin], [$box xMin] + $site * round(($pin_x - $width / 2.0 - $reach - [$box xMin]) / $site))}]
        set last [expr {min([$box xMax] - $width, $pin_x + $reach)}]
        for {set x $first} {$x <= $last} {incr x $site} {
            set distance [expr {abs($x + $width / 2.0 - $pin_x) + abs($y - $pin_y)}]
            lappend candidates [list $distance $x $y [$box yMax] [$row getOrient]]
        }
    }
    set place {}
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x0 y0 y1 orient
        set x1 [expr {$x0 + $width}]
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
        error "reset: no room for u_rst_$domain within $synchronizer_search_um um of $port"
    }

    lassign $place distance x0 y0 y1 orient
    set x $x0
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
    lappend obstacles [list $x0 $y0 $x $y1]
    puts [format "reset: u_rst_%s held at (%.2f, %.2f) um, %.1f um from %s" $domain \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {$distance / $dbu}] $port]
}

# the clear pins leave their nets during global placement, where the select held at the edge would
# otherwise draw every cleared flop towards the pin; release_clear_loads puts them back
set held_clear_loads {}
foreach domain {sym cfg} {
    foreach root [synchronizer_roots $domain] {
        foreach iterm [net_loads $root] {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend held_clear_loads [list $iterm $root]
                $iterm disconnect
            }
        }
    }
}
puts "reset: [llength $held_clear_loads] clear pins held apart for global placement"

proc release_clear_loads {} {
    foreach entry $::held_clear_loads {
        lassign $entry iterm net
        $iterm connect $net
    }
}
