# supplies, with the sram array supply joined to VDD
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails under TopMetal1 straps, which are the block's supply pins; Metal5 straps in the rows blocked the
# rails' via stacks to TopMetal1 (PDN-0179), so Metal5 carries supply only over the srams
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width_um -pitch $strap_top_pitch_um \
    -offset [expr {$strap_top_pitch_um / 4}] -spacing [expr {$strap_top_pitch_um / 2 - $strap_top_width_um}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the srams' Metal4 supply pins meet the Metal5 straps above them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width_um -pitch $strap_m5_pitch_um \
    -offset [expr {$strap_m5_pitch_um / 4}] -spacing [expr {$strap_m5_pitch_um / 2 - $strap_m5_width_um}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
