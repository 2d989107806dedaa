set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# macros with their halos, where no tree buffer may start
set halo [expr {round($macro_halo_um * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# a point inside the core and outside every macro, moved to the nearest macro edge where needed
proc free_point {x y} {
    global core macro_boxes
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                           [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
    }
    return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

proc on_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# split points {x y item} into as few groups of at most limit as the count allows, cutting across the longer
# side of their spread; a leaf group is cut further while it spreads over more than span
# a group whose centre falls on a macro is cut as well where apart is set, because its buffer would stand
# at the macro's edge and drive the loads on the far side across it
proc bisect {points limit {span 0} {apart 0}} {
    set count [llength $points]
    if {$count <= 1} {
        return [list $points]
    }
    lassign [spread $points] x0 y0 x1 y1
    set wide [expr {$span > 0 && ($x1 - $x0 + $y1 - $y0) > $span}]
    set across [expr {$apart && [on_macro {*}[centroid $points]]}]
    if {$count <= $limit && !$wide && !$across} {
        return [list $points]
    }
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    set sorted [lsort -real -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $points]
    return [concat [bisect [lrange $sorted 0 $first-1] $limit $span $apart] [bisect [lrange $sorted $first end] $limit $span $apart]]
}

proc spread {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    return [list $x $y]
}

proc new_buffer {name master x y} {
    global block db tree_nets
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst getFirstOutput] connect $net
    lappend tree_nets $net
    lappend ::tree_buffers $inst
    lassign [free_point $x $y] x y
    set master_box [$db findMaster $master]
    $inst setLocation [expr {round($x - [$master_box getWidth] / 2.0)}] [expr {round($y - [$master_box getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# the buffer that a group's spread asks for; a leaf of nearby loads takes the small one
proc buffer_for {points leaf} {
    global distribution_leaf_buffer distribution_leaf_span_um distribution_buffers dbu
    lassign [spread $points] x0 y0 x1 y1
    set span [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    if {$leaf && $span <= $distribution_leaf_span_um} {
        return $distribution_leaf_buffer
    }
    foreach {reach master} $distribution_buffers {
        if {$span <= $reach} {
            return $master
        }
    }
    return $master
}

# repeaters below a root are taken out and their loads kept with the number of inverters above each
proc strip_repeaters {root} {
    set loads {}
    set removed 0
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set output [repeater_output $inst]
            if {[is_repeater $inst] && ![$inst isDoNotTouch] && $output ne "NULL" && [llength [$output getBTerms]] == 0} {
                set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
                lappend queue [list $output [expr {$inverted ^ $flip}]]
                continue
            }
            lappend loads [list $iterm $inverted]
        }
        if {$net ne $root} {
            set driver [driver_iterm $net]
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
            incr removed
        }
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    return [list $loads $removed]
}

# repeaters at even steps on a branch longer than one step, the wire being too resistive to run further
# unbuffered; returns the net that the child joins
proc branch_repeaters {prefix net from_x from_y to_x to_y} {
    global distribution_branch_step_um distribution_trunk_buffer dbu
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set steps [expr {int(ceil($length / $distribution_branch_step_um))}]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set inst [new_buffer ${prefix}_$step $distribution_trunk_buffer \
                      [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]]
        [$inst findITerm A] connect $net
        set net [[$inst getFirstOutput] getNet]
    }
    return $net
}

# buffer levels from the leaves up, each group's buffer at the mean of what it drives and the top one at the
# centre of the loads' spread; returns the top buffer
proc build_levels {prefix iterms} {
    global distribution_leaf_loads distribution_leaf_span_um distribution_fanout dbu
    set points [lmap iterm $iterms { concat [iterm_point $iterm] [list $iterm] }]
    lassign [spread $points] x0 y0 x1 y1
    set limit $distribution_leaf_loads
    set span [expr {$distribution_leaf_span_um * $dbu}]
    set level 0
    while {1} {
        # the top group stays whole, and a level that the cuts leave no smaller is formed without them
        set apart [expr {[llength $points] > $limit}]
        set groups [bisect $points $limit $span $apart]
        if {$apart && [llength $groups] == [llength $points]} {
            set groups [bisect $points $limit $span]
        }
        set next {}
        set index 0
        foreach group $groups {
            # a branch cut down to one child takes no buffer of its own, which would only lengthen a string
            if {$level > 0 && [llength $group] == 1 && [llength $groups] > 1} {
                lappend next [lindex $group 0]
                continue
            }
            if {[llength $groups] == 1} {
                lassign [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
            } else {
                lassign [centroid $group] x y
            }
            set inst [new_buffer ${prefix}_level${level}_$index [buffer_for $group [expr {$level == 0}]] $x $y]
            set net [[$inst getFirstOutput] getNet]
            set child 0
            foreach point $group {
                lassign $point child_x child_y iterm
                if {$level > 0} {
                    set net_to_child [branch_repeaters ${prefix}_level${level}_${index}_branch$child $net $x $y $child_x $child_y]
                    $iterm connect $net_to_child
                } else {
                    $iterm connect $net
                }
                incr child
            }
            lappend next [concat [iterm_point [$inst findITerm A]] [list [$inst findITerm A]]]
            incr index
        }
        if {[llength $groups] == 1} {
            return [[lindex $next 0 2] getInst]
        }
        set points $next
        set limit $distribution_fanout
        set span 0
        incr level
    }
}

# a repeater beside the driver and one at each further step towards the top buffer, so that the driver sees
# a short wire and no repeater drives more than a step
proc build_trunk {prefix root top} {
    global distribution_trunk_step_um distribution_trunk_buffer dbu
    lassign [iterm_point [driver_iterm $root]] x0 y0
    lassign [iterm_point [$top findITerm A]] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length <= $distribution_trunk_step_um} {
        [$top findITerm A] connect $root
        return 0
    }
    set steps [expr {int(ceil($length / $distribution_trunk_step_um))}]
    set input [$top findITerm A]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set fraction [expr {double($step) / $steps}]
        set inst [new_buffer ${prefix}_trunk$step $distribution_trunk_buffer \
                      [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        $input connect [[$inst getFirstOutput] getNet]
        set input [$inst findITerm A]
    }
    $input connect $root
    return $steps
}

# each synchronizer's clear net, the scan enable and the test mode; loads of a clear net that are no clear
# pin, the port reset gate, stay on the select's own net. Every net and buffer of a tree is marked
# don't-touch, so that later stages time the tree as built; setup repair would otherwise size its buffers
# down wherever recovery has slack, and design repair would lay it out again as strings.
set trees {}
foreach domain {sym cfg} {
    foreach root [synchronizer_roots $domain] {
        lassign [distribution_tree $root] loads
        foreach load $loads {
            if {[[[lindex $load 0] getMTerm] getName] eq "RESET_B"} {
                lappend trees [list reset_$domain $root clear]
                break
            }
        }
    }
}
lappend trees [list scan_enable [port_root $scan_enable_port] all]
lappend trees [list test_mode [port_root $test_mode_port] all]
if {[llength $trees] != 4} {
    error "reset: found [llength $trees] distribution nets, not the clear nets of both synchronizers, the scan enable and the test mode"
}

set tree_nets {}
set tree_buffers {}
foreach tree $trees {
    lassign $tree prefix root kind
    lassign [strip_repeaters $root] loads removed
    set direct {}
    set true {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm flip
        if {$kind eq "clear" && [[$iterm getMTerm] getName] ne "RESET_B"} {
            lappend direct $load
        } elseif {$flip} {
            lappend inverted $iterm
        } else {
            lappend true $iterm
        }
    }

    # loads that read the net inverted hang below an inverter of their own
    set trunk 0
    set top [build_levels $prefix $true]
    incr trunk [build_trunk $prefix $root $top]
    if {[llength $inverted]} {
        set points [lmap iterm $inverted { iterm_point $iterm }]
        set inverter [new_buffer ${prefix}_inverter $distribution_inverter {*}[centroid $points]]
        set net [[$inverter getFirstOutput] getNet]
        if {[llength $inverted] <= $distribution_leaf_loads} {
            foreach iterm $inverted {
                $iterm connect $net
            }
        } else {
            [[build_levels ${prefix}_inverted $inverted] findITerm A] connect $net
        }
        [$inverter findITerm A] connect $root
    }
    foreach load $direct {
        lassign $load iterm flip
        if {$flip} {
            error "reset: [[$iterm getInst] getName] reads [$root getName] inverted"
        }
        $iterm connect $root
    }
    lappend tree_nets $root
    puts [format "reset: %s from %s, %d repeaters taken out, %d loads in the tree (%d inverted), %d left on the select's net, %d trunk repeaters" \
              $prefix [$root getName] $removed [expr {[llength $true] + [llength $inverted]}] [llength $inverted] [llength $direct] $trunk]
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_buffers {
    $inst setDoNotTouch 1
}
