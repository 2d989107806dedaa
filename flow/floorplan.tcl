source [file join [file dirname [info script]] load.tcl]

set out_dir $::env(FLOW_OUT)
read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_sdc $::env(FLOW_SDC)
set_corner_wires
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# fixed outline
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width_um $die_height_um] \
    -core_area [list $core_margin_x_um $core_margin_y_um \
        [expr {$die_width_um - $core_margin_x_um}] [expr {$die_height_um - $core_margin_y_um}]]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }] \
    core_x0 core_y0 core_x1 core_y1
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_width_um $die_height_um]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# macro columns
proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^(?:u_frx\[./\])?${pattern}\[./\]u_macro$" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro instance matches $pattern"
}
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc on_grid {value} {
    expr {round($value * 200) / 200.0}
}

# each column from the top edge down: a facing pair, the narrow gap, another facing pair;
# the upper macro of a pair keeps its pins at the bottom (R0), the lower one is mirrored (MX)
set columns [list \
    west [list u_bank_3 u_bank_2 u_bank_1 u_bank_0] \
    east [list u_bchbuf_1 u_bchbuf_0 u_bank_5 u_bank_4]]
set channels {}
set gaps {}
foreach {side names} $columns {
    set top $core_y1
    foreach name $names orientation {R0 MX R0 MX} space [list $channel_height_um $pair_gap_um $channel_height_um 0] {
        set inst [find_macro $name]
        lassign [macro_size $inst] width height
        set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
        set y [on_grid [expr {$top - $height}]]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set top [expr {$y - $space}]
        if {$orientation eq "R0"} {
            set upper_bottom $y
        } elseif {$space > 0} {
            lappend gaps [list $x $top [expr {$x + $width}] $y]
        }
        if {$orientation eq "MX"} {
            lappend channels [list $side $x [expr {$y + $height}] [expr {$x + $width}] $upper_bottom]
        }
    }
}

# keep-outs around the macros, the gaps between pairs and the channel mouths
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
foreach gap $gaps {
    create_blockage -region $gap
}
foreach channel $channels {
    lassign $channel side x0 y0 x1 y1
    if {$side eq "west"} {
        create_blockage -soft -region [list [expr {$x1 - $mouth_blockage_um}] $y0 $x1 $y1]
    } else {
        create_blockage -soft -region [list $x0 $y0 [expr {$x0 + $mouth_blockage_um}] $y1]
    }
}

# frx's pins where release 1.1 had them, so the chip's floorplan takes the block unchanged; the table was
# written from that release's routed DEF, where the edges and order came from the first floorplan
if {$pin_table ne ""} {
    set table [open [file join [file dirname [info script]] $pin_table]]
    set placed {}
    foreach line [split [read $table] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin table names $name, which the netlist lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        $bpin setPlacementStatus PLACED
        lappend placed $name
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
            error "floorplan: port [$bterm getName] has no row in the pin table"
        }
    }
    puts "floorplan: [llength $placed] pins from the table"
} else {
    # pins by edge: symbols and the clock in the front-end band below the west column, the ldpc ports in the
    # band below the east column, the deframer in the north spine, the rest along the south edge
    set west_band_top [expr {double([[[find_macro u_bank_0] getBBox] yMin]) / $dbu - $macro_halo_um}]
    set east_band_top [expr {double([[[find_macro u_bank_4] getBBox] yMin]) / $dbu - $macro_halo_um}]
    set spine_x0 [expr {double([[[find_macro u_bank_0] getBBox] xMax]) / $dbu + $macro_halo_um}]
    set spine_x1 [expr {double([[[find_macro u_bank_4] getBBox] xMin]) / $dbu - $macro_halo_um}]
    set groups {west {} east {} north {} south {}}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name eq "sym_clk"} {
            continue
        }
        switch -regexp -- $name {
            {^sym_} { dict lappend groups west $name }
            {^ldpc_} { dict lappend groups east $name }
            {^dfr_} { dict lappend groups north $name }
            {^(cfg_|bist_|scan_|test_mode)} { dict lappend groups south $name }
            default { error "floorplan: port $name has no edge" }
        }
    }
    place_pin -pin_name sym_clk -layer $pin_layer_horizontal -pin_size $clock_pin_size_um \
        -location [list 0 [expr {$core_y0 + $clock_pin_offset_um}]] -force_to_die_boundary
    set west_low [expr {$core_y0 + $clock_pin_offset_um + 10}]
    set_io_pin_constraint -pin_names [dict get $groups west] -region left:$west_low-$west_band_top
    set_io_pin_constraint -pin_names [dict get $groups east] -region right:$pin_corner_avoidance_um-$east_band_top
    set_io_pin_constraint -pin_names [dict get $groups north] -region top:$spine_x0-$spine_x1
    set_io_pin_constraint -pin_names [dict get $groups south] \
        -region bottom:$pin_corner_avoidance_um-[expr {$die_width_um - $pin_corner_avoidance_um}]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_avoidance_um -min_distance 2 -min_distance_in_tracks
    puts [format "floorplan: pins by edge, the west band %.1f to %.1f um, the east band up to %.1f um, the north spine %.1f to %.1f um" \
        $west_low $west_band_top $east_band_top $spine_x0 $spine_x1]
}

# scan flops before the grid
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] version_ties.tcl]
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
write_verilog $out_dir/floorplan.v
