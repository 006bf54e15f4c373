# Worst slack through each signal pin of u_core

# Write one line for each signal pin of u_core, edge at the pin and endpoint clock: "pin edge clock setup hold", the
# slacks in ns or "none", with "unclocked" for a chip port bounded without a clock and "- -" for a pin that no path
# crosses. Sourced at the end of an sta session that has timed the chip; scripts/pin_agreement.py compares two files.
proc write_pin_slacks {file} {
    set channel [open $file w]
    set count 0
    set skipped 0
    foreach pin [get_pins u_core/*] {
        set name [get_full_name $pin]
        if {[regexp {/(VDD|VSS|IOVDD|IOVSS)$} $name]} {
            continue
        }
        set worst [dict create]
        foreach edge {rise fall} {
            foreach delay {max min} {
                foreach path [find_timing_paths -${edge}_through $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                    set clock [get_property $path endpoint_clock]
                    set endpoint [get_full_name [get_property $path endpoint]]
                    if {$clock ni {"" NULL}} {
                        set key [list $edge [get_name $clock]]
                    } elseif {[llength [get_ports -quiet $endpoint]]} {
                        set key [list $edge unclocked]
                    } else {
                        # Skip an unclocked pin inside the block (an antenna diode, or a mux input that case analysis
                        # cuts off). It ends a path only under a -from bound, holds no check, and no view has it.
                        incr skipped
                        continue
                    }
                    set slack [get_property $path slack]
                    if {![dict exists $worst $key $delay] || $slack < [dict get $worst $key $delay]} {
                        dict set worst $key $delay $slack
                    }
                }
            }
        }
        if {![dict size $worst]} {
            puts $channel "$name - - none none"
        }
        dict for {key slacks} $worst {
            set row [list $name {*}$key]
            foreach delay {max min} {
                lappend row [expr {[dict exists $slacks $delay] ? [format %.4f [dict get $slacks $delay]] : "none"}]
            }
            puts $channel [join $row " "]
        }
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no pin of u_core found"
    }
    puts "pin_slacks: $count pins of u_core in $file, $skipped paths to unclocked pins inside u_core left out"
}
