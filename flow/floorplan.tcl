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
        if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\[./\]u_macro$" [$inst getName]]} {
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

# pins where release 1.1 had them, so the chip's floorplan takes the block unchanged; the table was
# written from that release's routed DEF, where the edges and order came from the first floorplan
set table [open [file join [file dirname [info script]] pins.txt]]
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
