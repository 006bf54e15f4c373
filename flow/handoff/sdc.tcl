# Hand-off constraints of one mode
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
read_db $::env(IN)

# Read the slow corner's cells, macros and pads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$::env(LEVEL) eq "sgr_core"} {
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
} else {
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
source $platform/setRC.tcl

# Give the core's clock-arrival procedures a built tree with the sign-off parasitics to measure
if {$::env(LEVEL) eq "sgr_core"} {
    if {$::env(STAGE) eq "placed"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
    }
}

# Read the mode's committed constraints and write them out as plain SDC
read_sdc flow/$::env(LEVEL)/$::env(MODE).sdc
write_sdc -no_timestamp $::env(OUT)
puts "wrote $::env(OUT) from flow/$::env(LEVEL)/$::env(MODE).sdc"
