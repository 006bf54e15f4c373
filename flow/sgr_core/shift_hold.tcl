# sgr_core hold repair in scan shift
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# Read the shift constraints on the built tree. The link and front-end trees hang on clk behind their muxes,
# so shift and capture paths between the trees see the trees' difference in latency as skew.
set ::clock_tree_built 1
read_sdc flow/sgr_core/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners shift

# Repair hold at both corners
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect
report_corners shift_repaired
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $::env(OUT)
