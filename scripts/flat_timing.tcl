# Flat timing of sgr_chip with sgr_core

# Under tclsh this file runs one sta session for each corner and mode and judges them; under sta it is one session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/t/flat"}]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
set io_suffix {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
set modes {func bist shift}

# Name each level's netlist and parasitics, by default those that signoff writes
proc level_file {variable default} {
    expr {[info exists ::env($variable)] ? $::env($variable) : $default}
}

if {[info commands report_checks] eq ""} {
    set script [file normalize [info script]]
    cd [file dirname [file dirname $script]]
    file mkdir $out
    set started [clock seconds]
    set sessions {}
    foreach corner [dict keys $corners] {
        foreach mode $modes {
            lappend sessions [list $corner $mode]
        }
    }

    # Run two sessions at a time
    set running {}
    set results {}
    set failed 0
    while {[llength $sessions] || [llength $running]} {
        while {[llength $running] < 2 && [llength $sessions]} {
            set sessions [lassign $sessions session]
            lassign $session corner mode
            set ::env(CORNER) $corner
            set ::env(MODE) $mode
            set log $out/${mode}_$corner.log
            puts "flat_timing: $mode at $corner, log $log"
            set pipe [open "|sta -no_init -no_splash -threads 1 -exit $script >& $log" w]
            lappend running [list $pipe $session $log]
        }
        set item [lindex $running 0]
        set running [lrange $running 1 end]
        lassign $item pipe session log
        set crashed [catch {close $pipe}]
        set handle [open $log]
        set text [read $handle]
        close $handle
        set line [lindex [regexp -all -inline -line {^RESULT .*$} $text] end]
        if {$crashed || $line eq "" || ![string match "* PASS*" $line]} {
            set failed 1
        }
        if {$line eq ""} {
            set line "RESULT [lindex $session 1] [lindex $session 0] did not finish, see $log"
        }
        lappend results $line
        puts "flat_timing: [string range $line 7 end]"
    }

    puts "flat_timing: [llength $results] sessions in [expr {[clock seconds] - $started}] s"
    set estimate [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
    if {$failed} {
        puts "FLAT TIMING FAIL"
        exit 1
    }
    puts [expr {$estimate ? "FLAT TIMING PASS (no parasitics read, not a sign-off result)" : "FLAT TIMING PASS"}]
    exit 0
}

# One session: libraries of the corner
set corner $::env(CORNER)
set mode $::env(MODE)
set corner_name [dict get $corners $corner]
set problems {}
puts "flat_timing: $mode mode at $corner_name"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $io_suffix $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_suffix $corner].lib
}

# Read both levels and link the chip
set core_netlist [level_file CORE_NETLIST build/signoff/sgr_core/layout/final.v]
set chip_netlist [level_file CHIP_NETLIST build/signoff/sgr_chip/layout/final.v]
foreach netlist [list $core_netlist $chip_netlist] {
    if {![file exists $netlist]} {
        puts "RESULT $mode $corner FAIL: no netlist $netlist"
        exit 1
    }
    puts "flat_timing: reading $netlist"
    read_verilog $netlist
}
link_design sgr_chip
set core_cells [llength [get_cells u_core/*]]
puts "flat_timing: [llength [get_cells *]] cells in sgr_chip, $core_cells in u_core"
if {$core_cells == 0} {
    lappend problems "u_core is empty"
}

# Read the parasitics of each level, the core's under its instance
set estimate [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF)}]
if {$estimate} {
    puts "flat_timing: no parasitics read, so wires have no delay and this is an estimate"
} else {
    set core_spef [level_file CORE_SPEF build/signoff/sgr_core/parasitics/$corner_name.spef]
    set chip_spef [level_file CHIP_SPEF build/signoff/sgr_chip/parasitics/$corner_name.spef]
    foreach {spef path} [list $chip_spef "" $core_spef u_core] {
        puts "flat_timing: reading $spef[expr {$path ne "" ? " under $path" : ""}]"
        if {![file exists $spef]} {
            lappend problems "no parasitics $spef"
        } elseif {[catch {read_spef {*}[expr {$path ne "" ? [list -path $path] : {}}] $spef} message]} {
            lappend problems "$spef not read: $message"
        }
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    # Fail on a driver without parasitics. Nets between a chip port and its pad, which meet by abutment, and outputs
    # that drive nothing (spare cells, the tree's dummy loads) have no wire, so they are counted apart. A net that crosses into
    # u_core is annotated from both files and may read as partial, so that count is only printed.
    set missing 0
    set unloaded 0
    set ports 0
    set section ""
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} {
            continue
        }
        if {$name eq "" || $section ne "unannotated"} {
            continue
        }
        if {[llength [get_ports -quiet $name]]} {
            incr ports
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]]} {
            set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
            if {![llength $loads]} {
                if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
                    incr ports
                } else {
                    incr unloaded
                }
                continue
            }
        } elseif {[llength $pin]} {
            incr unloaded
            continue
        }
        incr missing
        if {$missing <= 5} {
            puts "flat_timing: no parasitics on $name"
        }
    }
    puts "flat_timing: without parasitics: $ports nets between a port and its pad, $unloaded outputs that drive nothing, $missing other drivers"
    if {$missing > 0} {
        lappend problems "$missing drivers without parasitics"
    }
    if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "flat_timing: $partial drivers partly annotated"
    }
}

# Read the chip's constraints of the mode
read_sdc flow/sgr_chip/$mode.sdc

# Add the core's own exceptions under u_core. The chip's SDC can't name pins inside a block that it times by Liberty,
# so the case analysis on internal pins and the bounds between the clocks come from the core's SDC of the same mode.
proc inside_commands {sdc} {
    set commands {}
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {[regexp {^source\s+(flow/\S+)$} $line -> nested]} {
            lappend commands {*}[inside_commands $nested]
        } elseif {[regexp {get_ports|all_inputs|all_outputs|at_mean_arrival} $line]} {
            continue
        } elseif {[regexp {^set\s+\w+\s+\[get_pins} $line]
                  || [regexp {^set_case_analysis\s} $line]
                  || [regexp {^unset_case_analysis\s} $line]
                  || [regexp {^set_clock_groups\s} $line]
                  || [regexp {^set_disable_timing\s} $line]
                  || [regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s.*get_clocks} $line]} {
            lappend commands $line
        }
    }
    close $handle
    return $commands
}
current_instance u_core
foreach command [inside_commands flow/sgr_core/$mode.sdc] {
    puts "flat_timing: inside u_core: $command"
    eval $command
}
current_instance
set_propagated_clock [all_clocks]

# Judge unconstrained endpoints, apart from the ports that carry a generated clock (hl_tx_clk)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set count 0
foreach line [split $unconstrained \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
        if {$endpoint in $clock_ports} {
            puts "flat_timing: $endpoint carries a clock and is no endpoint"
        } else {
            puts "flat_timing: unconstrained endpoint $endpoint"
            incr count
        }
    }
}
if {$count > 0} {
    lappend problems "$count unconstrained endpoints"
}

# Report the worst setup and hold
file mkdir $out
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/${mode}_${corner}_hold.rpt
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack > 1e6} {
        lappend problems "no $kind path was timed"
    } elseif {$slack < 0} {
        lappend problems [format "%s slack %.3f ns" $kind $slack]
    }
}

foreach problem $problems {
    puts "flat_timing: $problem"
}
set figures [format "setup %.3f ns, hold %.3f ns%s" $setup $hold [expr {$estimate ? ", no parasitics" : ""}]]
if {[llength $problems]} {
    puts "RESULT $mode $corner FAIL: $figures; [join $problems {; }]"
    exit 1
}
if {[info exists ::env(PINS)]} {
    source scripts/pin_slacks.tcl
    write_pin_slacks $::env(PINS)
}
puts "RESULT $mode $corner PASS: $figures"
