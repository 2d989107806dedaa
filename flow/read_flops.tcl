set block [ord::get_db_block]

# sram wrappers and their macros
set wrappers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^((?:u_frx[./])?(?:u_bank_\d+|u_bchbuf_\d+))[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set wrappers $wrapper $inst
    }
}

# read-data flops by wrapper and bit
set read_flops {}
set scan_masters [dict values $scan_map]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[regexp {^((?:u_frx[./])?(?:u_bank_\d+|u_bchbuf_\d+))\.rdata_q\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]} {
        dict set read_flops $wrapper $bit $inst
    }
}

# rows on the pin side of a macro, nearest first
proc rows_beside {macro below count} {
    set box [$macro getBBox]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$below && [$row_box yMax] <= [$box yMin]} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        }
    }
    lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# every A_DOUT bit is caught by its flop in one of the two rows just outside the halo, at the pin's x;
# even and odd bits take a row each because a scan flop is wider than the pin pitch
set moved 0
dict for {wrapper macro} $wrappers {
    if {![dict exists $read_flops $wrapper] || [dict size [dict get $read_flops $wrapper]] != 64} {
        error "read flops: $wrapper has no 64 rdata_q flops"
    }
    set macro_box [$macro getBBox]
    set pin_box [[$macro findITerm {A_DOUT[0]}] getBBox]
    set below [expr {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]}]
    set rows [rows_beside $macro $below 2]
    dict for {bit flop} [dict get $read_flops $wrapper] {
        set row [lindex $rows [expr {$bit % 2}]]
        set row_box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set width [[$flop getMaster] getWidth]
        set x [expr {[$row_box xMin] + $site_width * round(double($pin_x - $width / 2 - [$row_box xMin]) / $site_width)}]
        set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$row_box yMin]
        $flop setPlacementStatus FIRM
        incr moved
    }
}
puts "read flops: $moved rdata_q flops placed beside their A_DOUT pins"

# the sram clock gate in the next row out, at the A_CLK pin; global placement sees no clock net, so it
# would otherwise follow its enable logic away from the macro
set gates 0
dict for {wrapper macro} $wrappers {
    set gate [$block findInst $wrapper.u_gate.u_icg]
    if {$gate eq "NULL"} {
        error "read flops: $wrapper has no clock gate u_gate.u_icg"
    }
    set macro_box [$macro getBBox]
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set below [expr {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]}]
    set row [lindex [rows_beside $macro $below 3] 2]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set width [[$gate getMaster] getWidth]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {[$row_box xMin] + $site_width * round(double($pin_x - $width / 2 - [$row_box xMin]) / $site_width)}]
    $gate setOrient [$row getOrient]
    $gate setLocation [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}] [$row_box yMin]
    $gate setPlacementStatus FIRM
    incr gates
}
puts "read flops: $gates sram clock gates placed beside their A_CLK pins"
