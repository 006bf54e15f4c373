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

# Let the router leave small overflow. Repair reroutes each net that it changes with the same router, and without this
# hold repair stopped on congestion (GRT-0232) at the mouth of the sample store's upper channel.
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners routed
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# Repair slew and timing on the routed parasitics, then reroute what moved. The first routed sign-off found 232 slew
# misses where global route saw 10: long nets grow on the detailed routes, so slew and capacitance keep a margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
source $::env(FLOW)/sgr_core/mend_hold.tcl
mend_hold grt_hold 0.05

# Reroute only what legalisation moves. A full second route of the repaired block took an hour and ended with 783
# edges over, and each later incremental route ran all its extra iterations, so those are capped at five.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners repaired

# Antenna diodes and jumpers now, on the global routes: each round after detailed routing reroutes most of the block
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
estimate_parasitics -global_routing
report_corners antennas

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUT)
