# Power of sgr_core by group
proc fail {message} {
    puts "power_split: FAIL: $message"
    exit 1
}

set database $::env(IN)
set source $::env(SOURCE)
set out $::env(OUT)
foreach file [list $database] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
file mkdir $out
set_thread_count $::env(THREADS)

# Read the technology, the typical views and the database
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$source ne "table"} {
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    # Read the SRAM views that sign-off's power step used, so that the workload's activity reaches the same pins
    foreach view $::env(MACRO_VIEWS) {
        if {![file isfile $view]} {
            fail "missing $view"
        }
        read_liberty $view
    }
}
puts "power_split: reading $database"
read_db $database
set block [ord::get_db_block]

# Trace the clock network from the clock ports through buffers, inverters, the clock muxes and the clock gates
set clock_cells [dict create]
set queue {}
foreach port {clk hl_rx_clk fe_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no net on clock port $port"
    }
    lappend queue [$bterm getNet]
}
set visited [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && $pin eq "A" \
                || ([regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK") \
                || ([string match *clock_mux* [$inst getName]] && [string match sg13g2_mux2_* $master] && $pin ne "S")} {
            dict set clock_cells [string map {\\ {}} [$inst getName]] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
puts "power_split: [dict size $clock_cells] cells on the clock network"

proc group_of {name master is_block} {
    if {$is_block} {
        return macros
    }
    if {[dict exists $::clock_cells $name]} {
        if {[regexp {lgcp_} $master]} {
            return "clock network: gates"
        }
        if {[string match *clock_mux* $name]} {
            return "clock network: muxes"
        }
        return "clock network: buffers and inverters"
    }
    if {[regexp {^sg13g2_(s?dfr|s?dfb|sdf|dlh|dll)} $master]} {
        return registers
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        return "logic: buffers and inverters"
    }
    if {[regexp {^sg13g2_dly} $master]} {
        return "logic: delay cells"
    }
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        return "fill, decap and diodes"
    }
    return "logic: gates and ties"
}

set groups [dict create]
proc add {group values} {
    if {![dict exists $::groups $group]} {
        dict set ::groups $group {0.0 0.0 0.0 0}
    }
    lassign [dict get $::groups $group] internal switching leakage cells
    lassign $values add_internal add_switching add_leakage
    dict set ::groups $group [list [expr {$internal + $add_internal}] [expr {$switching + $add_switching}] \
                                   [expr {$leakage + $add_leakage}] [incr cells]]
}

if {$source eq "table"} {
    # Read sign-off's own power of each instance
    set table $::env(INSTANCES)
    if {![file isfile $table]} {
        fail "missing $table"
    }
    set channel [open $table]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "unexpected header in $table: $header"
    }
    set insts [dict create]
    foreach inst [$block getInsts] {
        dict set insts [string map {\\ {}} [$inst getName]] $inst
    }
    set rows 0
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage total
        if {![dict exists $insts $name]} {
            fail "$name of $table is not in $database"
        }
        set inst [dict get $insts $name]
        add [group_of $name $cell [[$inst getMaster] isBlock]] [list $internal $switching $leakage]
        incr rows
    }
    close $channel
    if {$rows == 0} {
        fail "$table lists no instance"
    }
    puts "power_split: $rows instances read from $table"
} else {
    # Load the stage's parasitics, the ports' loads and the workload's activity
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    switch $::env(PARASITICS) {
        placement {
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        spef {
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
            read_spef $::env(SPEF)
            sta::set_path_divider /
        }
        default {
            fail "unknown parasitics $::env(PARASITICS)"
        }
    }
    foreach file [list $::env(PORTS) $::env(ACTIVITY)] {
        if {![file isfile $file]} {
            fail "missing $file"
        }
    }
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $::env(PORTS)
    namespace eval ::so {}
    source $::env(ACTIVITY)

    # Compute each instance's power and count the pins that the workload left unannotated
    set unannotated [dict create]
    set pins 0
    set left [open $out/unannotated.txt w]
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        set cell [get_property $inst ref_name]
        set db_inst [sta::sta_to_db_inst $inst]
        set group [group_of $name $cell [[$db_inst getMaster] isBlock]]
        add $group [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
        if {[$inst liberty_cell] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] ne "user"} {
                dict incr unannotated $group
                puts $left "$group\t[get_full_name $pin]"
            }
        }
    }
    close $left
    set missing 0
    dict for {group count} $unannotated {
        incr missing $count
        puts "power_split: $group: $count pins without the workload's activity"
    }
    puts "power_split: $missing of $pins pins without the workload's activity, listed in $out/unannotated.txt"
}

# Print the split
set summary [open $out/power.csv w]
puts $summary "group,cells,internal_mw,switching_mw,leakage_mw,total_mw"
set all 0.0
dict for {group values} $groups {
    lassign $values internal switching leakage
    set all [expr {$all + $internal + $switching + $leakage}]
}
if {$all <= 0.0} {
    fail "no power found"
}
puts [format "%-38s %7s %10s %10s %10s %10s %6s" group cells internal switching leakage "total mW" share]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] internal switching leakage cells
    set total [expr {$internal + $switching + $leakage}]
    puts [format "%-38s %7d %10.3f %10.3f %10.3f %10.3f %5.1f%%" $group $cells [expr {$internal * 1e3}] \
              [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $all}]]
    puts $summary [format "%s,%d,%.3f,%.3f,%.3f,%.3f" $group $cells [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
                       [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts [format "%-38s %7s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$all * 1e3}]]
puts $summary [format "total,,,,,%.3f" [expr {$all * 1e3}]]
close $summary
puts "power_split: done, table in $out/power.csv"
