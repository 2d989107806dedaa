# supplies, with the sram array supply joined to VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$row_site getHeight]) / [$block getDefUnits]}]
set strap_m5_pitch [expr {2 * $strap_m5_row_pairs * $row_height}]
set sram_strap_pitch [expr {2 * $sram_strap_row_pairs * $row_height}]

# core: rails, Metal5 straps along the rows, TopMetal1 straps as the block's supply pins.
# A Metal5 strap that covers a rail blocks that rail's via stack to TopMetal1 and leaves it unconnected
# (PDN-0179), so every strap lies in the middle of a row, between its two rails, on a pitch of whole row pairs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width_um -pitch $strap_m5_pitch \
    -offset [expr {1.5 * $row_height}] -spacing [expr {$strap_m5_pitch / 2 - $strap_m5_width_um}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width_um -pitch $strap_top_pitch_um \
    -offset [expr {$strap_top_pitch_um / 4}] -spacing [expr {$strap_top_pitch_um / 2 - $strap_top_width_um}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# srams: Metal5 straps across their Metal4 supply pins, close enough that each VDD! section is crossed
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width_um -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}] -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width_um}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
