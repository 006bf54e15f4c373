# Clock arrival, spread and skew of sgr_core
source $::env(FLOW)/setup.tcl

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database $::env(IN)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set clocks [env_or CLOCKS "clk_core clk_hl clk_fe"]
set path_count [env_or PATHS 1000]
set out $::env(OUT)
set sdc flow/sgr_core/$mode.sdc
foreach file [list $database $sdc] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
file mkdir $out

# Read the database and the mode's constraints with the tree built
puts "clock_report: reading $database, mode $mode"
read_db $database
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Load the parasitics of the stage
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[llength [$net getGuides]]} {
                incr routed
            }
        }
        if {$routed == 0} {
            fail "$database holds no global route"
        }
        estimate_parasitics -global_routing
    }
    spef {
        set spef $::env(SPEF)
        if {![file isfile $spef]} {
            fail "missing $spef"
        }
        # Read the names with the file's own divider, since instance names hold dots
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
    }
    default {
        fail "unknown parasitics '$parasitics' (placement, global_route or spef)"
    }
}
puts "clock_report: parasitics from $parasitics, corner slow"

# Check the clocks asked for against the mode's primary clocks
set defined {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        lappend defined [get_name $clock]
    }
}
set present {}
foreach clock $clocks {
    if {$clock in $defined} {
        lappend present $clock
    } elseif {$mode eq "shift" && $clock in {clk_hl clk_fe}} {
        puts "clock_report: $clock is not defined in $mode; its tree runs on clk_core through the clock mux"
    } else {
        fail "clock $clock is not defined in mode $mode (defined: $defined)"
    }
}

# Early or late clock arrival at a pin's rising transition, by clock, at the slow corner, in ns
proc arrivals {pin side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
            continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        if {![dict exists $found $clock] || ($side eq "max" && $time > [dict get $found $clock]) \
                || ($side eq "min" && $time < [dict get $found $clock])} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Collect the clock sinks: register and SRAM clock pins, and the clock gates' CLK pins
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
    dict set sinks [string map {\\ {}} [get_full_name $pin]] [list $group $pin]
}
set gates {}
set gate_insts {}
foreach cell [get_cells * -filter "ref_name =~ sg13g2_*lgcp_*"] {
    set name [string map {\\ {}} [get_full_name $cell]]
    lappend gates $name
    dict set gate_insts $name [sta::sta_to_db_inst $cell]
    dict set sinks $name/CLK [list gate [get_pins $name/CLK]]
}
if {![llength $gates]} {
    fail "no clock gate found in $database"
}

# Arrival table: clock -> pin -> {group late early}
set table {}
set unclocked 0
dict for {name entry} $sinks {
    lassign $entry group pin
    set late [arrivals $pin max]
    set early [arrivals $pin min]
    if {![dict size $late]} {
        incr unclocked
        continue
    }
    dict for {clock time} $late {
        dict set table $clock $name [list $group $time [dict get $early $clock]]
    }
}
puts "clock_report: [dict size $sinks] clock sinks, $unclocked without a clock arrival in $mode"

# Trace each clock gate's output through the tree's buffers and inverters to the sinks that it clocks
set block [ord::get_db_block]
set gate_of {}
foreach gate $gates {
    set output [[dict get $gate_insts $gate] findITerm GCLK]
    if {$output eq "NULL"} {
        fail "clock gate $gate has no GCLK pin"
    }
    set queue [list [$output getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[dict exists $sinks $pin_name]} {
                dict set gate_of $pin_name $gate
            } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

proc stats {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

set summary [open $out/summary.csv w]
puts $summary "mode,clock,quantity,count,min_ns,mean_ns,max_ns"
proc record {mode clock quantity values} {
    lassign [stats $values] count low mean high
    puts $::summary [format "%s,%s,%s,%d,%.3f,%.3f,%.3f" $mode $clock $quantity $count $low $mean $high]
    puts [format "  %-34s %6d %8.3f %8.3f %8.3f" $quantity $count $low $mean $high]
}

set gate_table [open $out/gates.csv w]
puts $gate_table "mode,clock,gate,sinks,min_ns,max_ns,spread_ns"
set path_table [open $out/skew_paths.csv w]
puts $path_table "mode,clock,check,startpoint,endpoint,slack_ns,launch_ns,capture_ns,skew_ns"

# Launch only from register and SRAM clock pins. In shift the scan enable's input paths are the worst at every
# register, so a search over all startpoints finds no register-to-register path at all.
set launch_pins [all_registers -clock_pins]

foreach clock $present {
    if {![dict exists $table $clock]} {
        fail "clock $clock reaches no clock sink in mode $mode"
    }
    puts "== $clock, mode $mode: late arrival at slow (ns)"
    puts [format "  %-34s %6s %8s %8s %8s" quantity pins min mean max]

    # Report arrival by group
    set by_group {register {} gate {} sram {}}
    dict for {name entry} [dict get $table $clock] {
        lassign $entry group late
        dict lappend by_group $group $late
    }
    if {![llength [dict get $by_group register]]} {
        fail "clock $clock clocks no register in mode $mode"
    }
    foreach {group label} {register arrival_registers gate arrival_clock_gates sram arrival_sram_pins} {
        set values [dict get $by_group $group]
        if {[llength $values]} {
            record $mode $clock $label $values
        } else {
            puts [format "  %-34s %6d %8s %8s %8s" $label 0 none none none]
        }
    }

    # Report spread over the whole clock and under each gate
    set registers [dict get $by_group register]
    set all_sinks [concat $registers [dict get $by_group sram]]
    set whole [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    set whole_all [expr {[tcl::mathfunc::max {*}$all_sinks] - [tcl::mathfunc::min {*}$all_sinks]}]
    puts [format "  spread over all registers %.3f ns, with SRAM pins %.3f ns" $whole $whole_all]
    puts $summary [format "%s,%s,spread_registers,%d,%.3f,%.3f,%.3f" $mode $clock [llength $registers] $whole $whole $whole]
    puts $summary [format "%s,%s,spread_registers_and_sram,%d,%.3f,%.3f,%.3f" $mode $clock [llength $all_sinks] $whole_all $whole_all $whole_all]

    set under {}
    dict for {name entry} [dict get $table $clock] {
        lassign $entry group late
        if {$group eq "gate"} {
            continue
        }
        set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "ungated"}]
        dict lappend under $gate $late
    }
    set spreads {}
    set widest {}
    dict for {gate values} $under {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $gate_table [format "%s,%s,%s,%d,%.3f,%.3f,%.3f" $mode $clock $gate [llength $values] $low $high [expr {$high - $low}]]
        if {$gate ne "ungated"} {
            lappend spreads [expr {$high - $low}]
            lappend widest [list [expr {$high - $low}] $gate [llength $values]]
        } else {
            puts [format "  ungated sinks %d, spread %.3f ns" [llength $values] [expr {$high - $low}]]
        }
    }
    if {[llength $spreads]} {
        record $mode $clock spread_under_each_gate $spreads
        foreach entry [lrange [lsort -real -decreasing -index 0 $widest] 0 4] {
            lassign $entry spread gate count
            puts [format "    widest: %-50s %5d sinks %.3f ns" $gate $count $spread]
        }
    } else {
        puts "  no clock gate on $clock"
    }

    # Report launch-to-capture skew of the worst register-to-register checks. Both ends take the late arrival of
    # the table above, so the skew leaves out the derates and the reconvergence credit that the check itself applies.
    foreach {side check} {max setup min hold} {
        set skews {}
        set skipped 0
        set ends [find_timing_paths -path_delay $side -group_path_count [expr {3 * $path_count}] \
                      -endpoint_path_count 1 -sort_by_slack -corner slow -from $launch_pins -to [get_clocks $clock]]
        foreach end $ends {
            if {[llength $skews] >= $path_count} {
                break
            }
            if {![$end is_check] || [$end is_path_delay]} {
                continue
            }
            set start [get_property $end startpoint]
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq "NULL" || [get_name $start_clock] ne $clock} {
                continue
            }
            # Take the launch register's clock pin from the path's reconvergence pin
            set first [lindex [get_property $end points] 0]
            if {![regexp {crpr_pin (\S+)} [$first tag] -> clock_pin]} {
                fail "no launch clock pin on the path to [get_full_name [get_property $end endpoint]]"
            }
            set clock_pin [string map {\\ {}} $clock_pin]
            if {![dict exists $table $clock $clock_pin]} {
                incr skipped
                set left_out $clock_pin
                continue
            }
            lassign [dict get $table $clock $clock_pin] group launch
            set capture_pin [string map {\\ {}} [get_full_name [[$end target_clk_path] pin]]]
            if {![dict exists $table $clock $capture_pin]} {
                incr skipped
                set left_out $capture_pin
                continue
            }
            lassign [dict get $table $clock $capture_pin] group capture
            set skew [expr {$capture - $launch}]
            lappend skews $skew
            puts $path_table [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $mode $clock $check \
                                  [get_full_name $start] [get_full_name [get_property $end endpoint]] \
                                  [expr {[$end slack] * 1e9}] $launch $capture $skew]
        }
        if {![llength $skews]} {
            fail "no register-to-register $check path on $clock in mode $mode"
        }
        record $mode $clock skew_worst_$check $skews
        if {$skipped} {
            puts "    $skipped $check paths left out: a launch or capture pin without a rising arrival of $clock (such as $left_out)"
        }

        # Print a histogram of ten equal bins
        lassign [stats $skews] count low mean high
        set width [expr {max(($high - $low) / 10.0, 0.001)}]
        set bins [lrepeat 10 0]
        foreach skew $skews {
            set bin [expr {min(int(($skew - $low) / $width), 9)}]
            lset bins $bin [expr {[lindex $bins $bin] + 1}]
        }
        for {set bin 0} {$bin < 10} {incr bin} {
            puts [format "    %7.3f to %7.3f ns %5d" [expr {$low + $bin * $width}] [expr {$low + ($bin + 1) * $width}] [lindex $bins $bin]]
        }
    }
}
close $summary
close $gate_table
close $path_table
puts "clock_report: done, tables in $out"
