# sgr_chip hold repair in one mode
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5

# Read the block's views of the mode and the chip's constraints. The views carry the insertion of the block's own
# clock trees, which the pin budgets at the pads leave to the top. The shift views add the scan ports and the inputs
# that clk samples in that mode.
set mode $::env(MODE)
set view [expr {$mode eq "func" ? "sgr_core" : "sgr_core_$mode"}]
read_liberty -corner slow $::env(VIEWS)/${view}_slow_1p08V_125C.lib
read_liberty -corner fast $::env(VIEWS)/${view}_fast_1p32V_m40C.lib
read_sdc flow/sgr_chip/$mode.sdc
set_propagated_clock [all_clocks]
puts "hold repair in $mode with the views $view"

# Leave the forwarded clock's outputs to sign-off. With both corners in one session, clk_hl_tx takes the slow
# corner's source latency at the fast corner too, and these outputs read about 2 ns of hold miss that sign-off,
# one corner at a time, does not show.
set_false_path -hold -to [get_ports {hl_tx_valid hl_tx_data*}]

# Time on global-route parasitics, since new buffers move to the rows beside the block when legalised
global_route
estimate_parasitics -global_routing
report_corners ${mode}_before

# Repair hold at both corners. In func the margin covers the change from these estimates to extracted wires, which
# left misses of up to 0.07 ns behind a margin of 0.1 ns on placement estimates. The shift views read the scan
# inputs' hold about 0.7 ns short of flat timing at the slow corner, in part because the block's first tree buffer
# sees the clock pad's 0.8 ns edge, which the views leave out, so that mode takes 1.0 ns. The buffer limit is raised
# because shift needs a chain of delay cells on every input, and the pads and fillers set the default count low.
set margin [dict get {func 0.2 shift 1.0} $mode]
repair_timing -hold -hold_margin $margin -max_buffer_percent 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement
global_connect

# Report the repaired paths on the new routes
estimate_parasitics -global_routing
report_corners ${mode}_repaired
report_checks -path_delay min -group_path_count 3
puts "hold buffers [llength [get_cells -quiet hold*]]"

write_db $::env(OUT)
