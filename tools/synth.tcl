lassign $argv top sdc out_dir
set files [lrange $argv 3 end]

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# SYNTH_THREADS lets a run beside others take fewer cores; the netlist is the same at any count
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# libraries, slow corner, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# scan flops go in after the floorplan, latches and three-state drivers never
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# registers pair by name with the rtl for the sign-off proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one inferred gate at most on any clock path, none behind the wrappers' own gates
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates -min_bits 4

read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_verilog $out_dir/$top.v

# gated and kept registers for the equivalence proof, which then pairs them one to one
write_hints $out_dir/hints

report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
