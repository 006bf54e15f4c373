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

# The flow times slow and fast only. The SRAMs' hold times at the typical corner exceed the fast corner's by up to
# 0.11 ns (A_ADDR: 0.45 against 0.34 ns at the middle of the table), more than the cells' delays gain, and the first
# routed core missed hold at typical by 0.041 ns on a code-store address pin that met slow by 0.058 ns (run
# signoff_core_pull_off). Give each SRAM input a larger margin, and a delay cell where its setup slack can take one.
proc mend_macro_hold {prefix margin} {
    set mended 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "" || [get_property $pin is_clock]} {
                continue
            }
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$hold eq "INF" || $hold >= $margin || $setup < 1.0} {
                continue
            }
            set box [$iterm getBBox]
            set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
                -buffer_name ${prefix}_$mended
            incr mended
        }
    }
    puts "mend_macro_hold: $mended delay cells at SRAM inputs under [format %.3f $margin] ns of hold slack"
    return $mended
}
