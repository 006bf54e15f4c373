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

# In shift, repair_timing stopped at -2.241 ns at slow on scan_in[0] with RSZ-0064 after one buffer, and flat timing
# then missed by 2.401 ns at scan_in[0], scan_in[3] and scan_en (run make_signoff_estimates): the block's shift views
# ask up to 2.9 ns of hold at those pins, which its tree clocks well after the chip's clock pin. Each block pin still
# under the margin at either corner on a path from a scan port gets one more delay cell in front of it, and is timed
# again, until it meets the margin; only where its setup slack keeps 5 ns, against 25 ns of input budget in a 50 ns
# shift period. The functional inputs, which func times at their own clocks, get none here.
if {$mode eq "shift"} {
    set chained 0
    for {set round 1} {$round <= 12} {incr round} {
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $margin] {
            set pin [get_property $path endpoint]
            set start [get_full_name [get_property $path startpoint]]
            if {[regexp {^(scan_in\[\d+\]|scan_en)$} $start] && [llength [get_pins -quiet [get_full_name $pin]]] &&
                [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
                lappend endpoints [get_full_name $pin]
            }
        }
        set endpoints [lsort -unique $endpoints]
        if {![llength $endpoints]} {
            break
        }
        set added 0
        foreach name $endpoints {
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup < 5.0} {
                puts "delay chain: $name left, setup slack [format %.3f $setup] ns"
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name shift_chain_$chained \
                -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
            incr chained
            incr added
        }
        puts "delay chain round $round: [llength $endpoints] block pins under [format %.1f $margin] ns, $added cells added"
        if {!$added} {
            break
        }
    }
    puts "delay chain: $chained delay cells"

    # Drive heavy block pins from a buffer after the chain. The last delay cell in front of scan_en drove the pin's
    # 413 fF against its 300 fF limit, at 2.6 ns of slew (run release_v1_1).
    set driven 0
    foreach cell [get_cells -quiet shift_chain_*] {
        set output [get_pins -of_objects $cell -filter "direction==output"]
        set net [get_nets -of_objects $output]
        set load [expr {1e12 * max([$net capacitance [sta::find_scene slow] max], [$net capacitance [sta::find_scene fast] max])}]
        if {$load > 0.8 * 0.3} {
            lassign [[sta::sta_to_db_inst $cell] getLocation] x y
            puts "delay chain: [get_full_name $cell] drives [format %.3f $load] pF: sg13g2_buf_8 after it"
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name shift_drive_$driven \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr driven
        }
    }
    puts "delay chain: $driven drive buffers"
}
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
