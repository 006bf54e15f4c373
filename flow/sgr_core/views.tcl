# sgr_core views for the chip level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
set folder $::env(VIEWS)
file mkdir $folder
read_db $::env(IN)

# Write the abstract once, with the slow corner's session
set corner $::env(CORNER)
if {$corner eq "slow_1p08V_125C"} {
    write_abstract_lef -bloat_occupied_layers $folder/sgr_core.lef
}

# Read one corner only: with several loaded, every view gets the slow corner's clock-to-output
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
source $platform/setRC.tcl

# Read the functional constraints without their input drivers, since the model would count the driving cell into
# every arc; the chip's pads drive these pins
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {$::env(STAGE) ne "placed"}]
read_sdc flow/sgr_core/func.sdc
if {$::env(STAGE) eq "placed"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
}
write_timing_model -library_name sgr_core_$corner -cell_name sgr_core $folder/sgr_core_$corner.lib
