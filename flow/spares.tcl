set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc to_dbu {um} {
    global dbu
    expr {round($um * $dbu)}
}

# rows by their lower edge
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# keep-outs: macros with their halos, every placement blockage, and the fixed read-data flops
# merged into one box for each run of them along a row
set clearance [to_dbu $spare_clearance_um]
set obstacles {}
set halo [to_dbu $macro_halo_um]
set fixed_by_row {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst isFixed]} {
        dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set run_gap [to_dbu [expr {$spare_pitch_um / 4}]]
dict for {y cells} $fixed_by_row {
    set run {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 y1
        if {[llength $run] && $x0 - [lindex $run 2] <= $run_gap} {
            lset run 2 [expr {max([lindex $run 2], $x1)}]
            continue
        }
        if {[llength $run]} {
            lappend obstacles $run
        }
        set run [list $x0 $y $x1 $y1]
    }
    lappend obstacles $run
}

# a footprint fits where rows cover it and it keeps its clearance from every keep-out
proc fits {x0 y0 x1 y1} {
    global row_spans obstacles clearance row_height
    for {set y $y0} {$y < $y1} {incr y $row_height} {
        if {![dict exists $row_spans $y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $row_spans $y] {
            if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $clearance && $bx0 - $clearance < $x1 && $y0 < $by1 + $clearance && $by0 - $clearance < $y1} {
            return 0
        }
    }
    return 1
}

# cells of a group, packed left to right in rows of the group width
set members {}
foreach {kind master_name count} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    for {set number 1} {$number <= $count} {incr number} {
        lappend members [list $kind $number $master]
    }
}
set row_limit [to_dbu $spare_row_width_um]
set layout {}
set x 0
set line 0
set footprint_width 0
foreach member $members {
    set width [[lindex $member 2] getWidth]
    if {$x > 0 && $x + $width > $row_limit} {
        set x 0
        incr line
    }
    lappend layout [list {*}$member $x $line]
    incr x $width
    set footprint_width [expr {max($footprint_width, $x)}]
}
set footprint_height [expr {($line + 1) * $row_height}]

# grid over the core at about the pitch, one point in the middle of each grid cell
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / double([to_dbu $spare_pitch_um])))}]
set lines [expr {max(1, round($core_height / double([to_dbu $spare_pitch_um])))}]
set step_x [expr {$core_width / double($columns)}]
set step_y [expr {$core_height / double($lines)}]

# a point whose footprint does not fit moves to the nearest place that does within half a grid cell,
# so that groups beside a macro stay near the cells there; a grid cell that only covers a macro gets none
set search [to_dbu $spare_search_step_um]
set offsets {}
for {set dx [expr {-int($step_x / 2 / $search) * $search}]} {$dx <= $step_x / 2} {incr dx $search} {
    for {set dy [expr {-int($step_y / 2 / $search) * $search}]} {$dy <= $step_y / 2} {incr dy $search} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]
set row_bottom [lindex [lsort -integer [dict keys $row_spans]] 0]

proc place_near {center_x center_y} {
    global offsets core site_width row_bottom row_height footprint_width footprint_height
    foreach offset $offsets {
        lassign $offset distance dx dy
        set x0 [expr {[$core xMin] + $site_width * round(($center_x + $dx - $footprint_width / 2.0 - [$core xMin]) / $site_width)}]
        set y0 [expr {$row_bottom + $row_height * round(($center_y + $dy - $footprint_height / 2.0 - $row_bottom) / $row_height)}]
        if {[fits $x0 $y0 [expr {$x0 + $footprint_width}] [expr {$y0 + $footprint_height}]]} {
            return [list $x0 $y0 $distance]
        }
    }
    return {}
}

set origins {}
set dropped 0
set moved 0
for {set line_index 0} {$line_index < $lines} {incr line_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set place [place_near [expr {[$core xMin] + ($column + 0.5) * $step_x}] [expr {[$core yMin] + ($line_index + 0.5) * $step_y}]]
        if {![llength $place]} {
            incr dropped
            continue
        }
        lassign $place x0 y0 distance
        lappend origins [list $x0 $y0]
        if {$distance > 0} {
            incr moved
        }
    }
}

# where macros moved or removed grid points, rows can lie beyond the reach of every group: the farthest
# such spot on the rows gets a group of its own, until none is left
set reach [to_dbu [expr {$spare_reach_um - $spare_sample_margin_um}]]
set samples {}
dict for {y spans} $row_spans {
    if {($y - $row_bottom) / $row_height % $spare_sample_rows} {
        continue
    }
    foreach span $spans {
        for {set x [lindex $span 0]} {$x <= [lindex $span 1]} {incr x [to_dbu $spare_sample_step_um]} {
            lappend samples [list $x [expr {$y + $row_height / 2}]]
        }
    }
}
set added 0
while {1} {
    set centers [lmap origin $origins {
        list [expr {[lindex $origin 0] + $footprint_width / 2}] [expr {[lindex $origin 1] + $footprint_height / 2}]
    }]
    set farthest 0
    foreach sample $samples {
        lassign $sample x y
        set nearest inf
        foreach center $centers {
            set distance [expr {hypot([lindex $center 0] - $x, [lindex $center 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set spot $sample
        }
    }
    if {$farthest <= $reach} {
        break
    }
    set place [place_near {*}$spot]
    if {![llength $place]} {
        error "spares: no room for a group near [lmap value $spot { expr {$value / $dbu} }]"
    }
    lappend origins [lrange $place 0 1]
    incr added
}

# groups, numbered by grid line from the south and from the west within a line
set high_pins [dict create {*}$spare_high_pins]
set group 0
set order [lmap origin $origins {
    list [expr {int(([lindex $origin 1] - [$core yMin]) / $step_y)}] {*}$origin
}]
set widest_tie 0
foreach origin [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lassign $origin - x0 y0
    set tie_outputs {low {} high {}}
    set tied_inputs {low {} high {}}
    set untouched {}
    foreach entry $layout {
        lassign $entry kind number master x line
        set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_${kind}_${number}"]
        set y [expr {$y0 + $line * $row_height}]
        foreach span [dict get $row_spans $y] {
            if {[lindex $span 0] <= $x0 + $x && [lindex $span 1] > $x0 + $x} {
                $inst setOrient [lindex $span 2]
            }
        }
        $inst setLocation [expr {$x0 + $x}] $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$pin eq "L_LO"} {
                dict lappend tie_outputs low $iterm
            } elseif {$pin eq "L_HI"} {
                dict lappend tie_outputs high $iterm
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set tied_high [expr {[dict exists $high_pins $kind] && $pin in [dict get $high_pins $kind]}]
                dict lappend tied_inputs [expr {$tied_high ? "high" : "low"}] $iterm
            }
        }
        # the tree builder stops on a flop that repair may not touch, so the flop is only held in place
        if {$kind ne "flop"} {
            lappend untouched $inst
        }
    }

    # the ties of a value share its inputs in layout order; repair leaves tie nets alone, so the split
    # is what keeps each tie within the fanout limit
    foreach value {low high} {
        set outputs [dict get $tie_outputs $value]
        set inputs [dict get $tied_inputs $value]
        set share [expr {([llength $inputs] + [llength $outputs] - 1) / [llength $outputs]}]
        set widest_tie [expr {max($widest_tie, $share)}]
        for {set index 0} {$index < [llength $outputs]} {incr index} {
            set name ${spare_prefix}${group}_${value}
            if {$index > 0} {
                append name _[expr {$index + 1}]
            }
            set net [odb::dbNet_create $block $name]
            [lindex $outputs $index] connect $net
            foreach iterm [lrange $inputs [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }
    foreach inst $untouched {
        $inst setDoNotTouch 1
    }
    incr group
}
global_connect

set cells [expr {$group * [llength $layout]}]
puts "spares: each tie drives at most $widest_tie inputs"
puts [format "spares: %d groups of %d cells (%d), grid %d x %d at %.1f x %.1f um, %d moved off their point, %d without room, %d added within %.0f um of every row" \
    $group [llength $layout] $cells $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $moved $dropped $added $spare_reach_um]
