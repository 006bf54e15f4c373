# Hold mending

# Put a delay cell in front of each endpoint that hold repair leaves under a margin at either corner, where its setup
# slack can take one. repair_timing left SRAM data inputs 0.21 ns short at global route without a message.
proc mend_hold {prefix margin} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }

    # Insert only after every path is read, since an insertion leaves the path objects stale
    set mended 0
    foreach name [lsort -unique $endpoints] {
        if {[llength [get_ports -quiet $name]]} {
            continue
        }
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < 1.0} {
            puts "mend_hold: [get_full_name $pin] left, setup slack [format %.3f $setup] ns"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
            set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
        } else {
            lassign [$inst getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location -buffer_name ${prefix}_$mended
        incr mended
    }
    puts "mend_hold: $mended delay cells"
    return $mended
}
