# Worst setup and hold slack through each signal pin of u_core, one line per pin, for comparing the block's timing
# views with flat timing (scripts/pin_agreement.py). Sourced at the end of an sta session that has timed the chip.
proc write_pin_slacks {file} {
    set channel [open $file w]
    set count 0
    foreach pin [get_pins u_core/*] {
        set name [get_full_name $pin]
        if {[regexp {/(VDD|VSS|IOVDD|IOVSS)$} $name]} {
            continue
        }
        set row [list $name]
        foreach delay {max min} {
            # One path per path group comes back, so take the worst of them
            set worst ""
            foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend row [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
        }
        puts $channel [join $row " "]
        incr count
    }
    close $channel
    if {$count == 0} {
        error "no pin of u_core found"
    }
    puts "pin_slacks: $count pins of u_core in $file"
}
