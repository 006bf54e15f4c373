# sgr_core clock trees
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5

# Build the core, link and front-end trees. The kit's fanout limit of 8 binds clock nets too, so a leaf buffer
# takes 8 sinks at most and the trunk gets a buffer every 100 um. With the clock gates' subtrees counted as
# insertion delay, the builder strung 138 delay buffers ahead of the shallow gates and clocked the SRAMs 0.8 ns
# late, so that balancing is left out.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
source $::env(FLOW)/sgr_core/pull_off.tcl
pull_off
detailed_placement
estimate_parasitics -placement
report_corners tree

# Read the constraints again now that the tree stands, so that the port budgets count from the registers' mean
# clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Clock latency of a pin at the slow corner, in seconds
proc slow_latency {pin} {
    sta::worst_slack_cmd max
    dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] clk_core slow
}

# Move a clock gate's clock input up the tree until it is reached at least a given time earlier, on a net with
# room for one more load under the fanout limit of 8
proc tap_early {gate advance} {
    if {$advance <= 0.0} {
        return 0.0
    }
    set iterm [[[ord::get_db_block] findInst $gate] findITerm CLK]
    set start [slow_latency $gate/CLK]
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set buffer [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
            break
        }
        set net [[$buffer findITerm A] getNet]
        set earlier [expr {$start - [slow_latency [$buffer getName]/A]}]
        if {$earlier >= $advance && [llength [$net getITerms]] <= 8} {
            $iterm disconnect
            $iterm connect $net
            return $earlier
        }
    }
    return 0.0
}

# Tap each SRAM's clock gate early, so that the macro is clocked about 0.3 ns ahead of the mean register: the read
# path has the least slack, and the address and data inputs can spare the time
set mean [expr {[mean_clock_arrival clk_core slow] * 1e-9}]
foreach cell [get_cells *.u_sram*.u_clock_gate.u_cell] {
    set gate [get_full_name $cell]
    set macro [string map {u_clock_gate.u_cell u_macro} $gate]
    set macro_pin [get_full_name [lindex [get_pins $macro/*_CLK] 0]]
    set advance [expr {[slow_latency $macro_pin] - $mean + 0.3e-9}]
    set moved [tap_early $gate $advance]
    puts [format "early tap: %s %.2f ns earlier, %.2f ns wanted" $gate [expr {$moved * 1e9}] [expr {$advance * 1e9}]]
}
estimate_parasitics -placement

# Give registers that hang on a long upper-level clock net a buffer of their own. The builder hung a spare flop
# and the sample store's SRAM gates 540 um below their level-5 buffer, and the first routed sign-off read 484 ps of
# slew there at typical, against 150 ps. Pins over 75 ps at slow on the placement's estimate are taken, since on
# these long nets global route read up to 2.4 times that estimate (spare_11_2_flop1, 119 to 289 ps at slow).
set slow_pins [dict create]
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > 0.075} {
        dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set far_count 0
dict for {net pins} $slow_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $pins])}]] \
                       [ord::dbu_to_microns [expr {round($sum_y / [llength $pins])}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name clock_slew_$far_count
    incr far_count
}
puts "clock slew: $far_count buffers for [llength [concat {*}[dict values $slow_pins]]] register clock pins"
detailed_placement
estimate_parasitics -placement
report_checks -path_delay max -from [get_cells *.u_macro] -format full_clock_expanded
report_checks -path_delay max -to [get_cells *.u_macro] -format full_clock_expanded

# Repair setup and hold at both corners. Global route reads the slow corner about 0.7 ns worse than the placement's
# estimate (run grt_fence: +0.053 ns here, -0.696 ns there), so setup keeps a margin here, where repair is cheap and
# its buffers are legalised before the routes are known.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
pull_off
detailed_placement
check_placement
global_connect
report_corners repaired
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_db $::env(OUT)
