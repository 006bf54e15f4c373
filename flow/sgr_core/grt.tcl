# sgr_core global route
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Route signals on Metal2 to Metal5, with Metal1 for pin access only. Metal2 holds the most pins and vias, so it
# keeps the most room, which shortens detailed routing. The vertical layers alone pass the gaps in the wall of
# SRAMs, and the horizontal ones alone leave the sample-store channels, where 256 BIST read bits meet the read
# and write data, so those keep more of their tracks than a flat setting would.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# A diode in front of each SRAM input, before any route is made
source $::env(FLOW)/sgr_core/sram_diodes.tcl
sram_diodes

# Let the router leave small overflow. Repair reroutes each net that it changes with the same router, and without this
# hold repair stopped on congestion (GRT-0232) at the mouth of the sample store's upper channel.
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners routed
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# Repair slew and timing on the routed parasitics. The first routed sign-off found 232 slew misses where global route
# saw 10: long nets grow on the detailed routes, so slew and capacitance keep a margin. New cells over the SRAMs are
# moved to the nearby room where their nets are shortest before legalisation (pull_off.tcl).
source $::env(FLOW)/sgr_core/pull_off.tcl
set before [pull_off_snapshot]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
pull_off

# Legalise the new and changed cells with the others locked, and reroute only what moved. A full second route of the
# repaired block took an hour and ended with 783 edges over, and each later incremental route ran all its extra
# iterations, so those are capped at five.
proc legalise_and_reroute {stage before} {
    global reports
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    pull_off_legalise $before
    set moves {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [dict get $places [$inst getName]] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$distance > 20.0} {
            lappend moves [list $distance [$inst getName] [[$inst getMaster] getName] \
                               [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
        }
    }
    puts "$stage: [llength $moves] cells moved over 20 um in legalisation"
    foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
        puts [format "  %7.1f um  %s (%s) from (%.1f, %.1f)" {*}$move]
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion \
        -congestion_report_file $reports/congestion_$stage.rpt
    estimate_parasitics -global_routing
    report_corners $stage
}
legalise_and_reroute legalised $before

# On the legal placement, slew and capacitance again: a buffer taken off a macro to the end of a wire that crosses
# it drives the whole wire (the sample store's A_DIN nets read 1.53 ns against 0.38 ns in run grt_pull_off). Then
# setup with sizing and pin swaps only, and hold, whose delay cells stand at their endpoints. That setup pass removes
# no buffers, since no repair_design follows it: with removal, 11 to 17 drivers ended over the fanout limit of 8.
set before [pull_off_snapshot]
repair_design -slew_margin 20 -cap_margin 20
pull_off
legalise_and_reroute designed $before
set before [pull_off_snapshot]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
source $::env(FLOW)/sgr_core/mend_hold.tcl
mend_hold grt_hold 0.05
mend_macro_hold grt_macro_hold 0.15
pull_off
legalise_and_reroute repaired $before

# Antenna diodes and jumpers now, on the global routes: each round after detailed routing reroutes most of the block.
# The other cells are locked, so that legalising the diodes moves only them: with every cell free, antenna repair
# took fast hold from +0.021 to -0.308 ns (run grt_pull_off).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The incremental reroutes above may leave an edge over (one on store_wr_data[17] in run recovery_v1_2a), which
# detailed routing clears. Without -allow_congestion, antenna repair then dropped every global route, and the stage
# stopped at EST-0005.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
estimate_parasitics -global_routing
report_corners antennas

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)
