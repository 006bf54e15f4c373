# sgr_core: repair on sign-off's extracted parasitics of the routed core, then route what the repair changed
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Sign-off's parasitics at each corner: max RC at slow, min RC at fast. A trial on one typical extraction of the
# flow's own read -0.086 ns at slow where sign-off read -0.346 ns on the same database.
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Time scan_en against the core tree's mean arrival, as the shift mode does, so that its hold to the scan flops'
# enables is repaired here too. The first routed sign-off missed it by 0.15 ns at the fast corner.
# Its setup is the shift mode's, with 25 ns, so it is left out here.
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_corners extracted
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -violators

# Where each cell stands and what each net joins, to find the nets that the repair changes
proc snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    set joins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set joins [$net getName] [lsort $pins]
    }
    return [list $places $joins]
}

proc eco_time {step} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S] $step"
}

remove_fillers
eco_time "incremental global route opened"
global_route -start_incremental
lassign [snapshot] places_before joins_before
eco_time "repair"

# Repair slew and capacitance first, then setup and hold. The nets that repair changes are estimated, not extracted,
# and are routed again after legalisation, so slew, capacitance, setup and hold keep a margin.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08
source $::env(FLOW)/sgr_core/mend_hold.tcl
mend_hold eco_hold 0.08

# Delay the interrupt output by one delay cell. In shift the tester strobes hl_irq at the tree's mean arrival, and
# its register is clocked early, so the first routed sign-off missed output hold by 0.24 ns at the slow corner. The
# functional bound on hl_irq has over 5 ns to spare.
set irq_net [[[ord::get_db_block] findBTerm hl_irq] getNet]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$irq_net getName]] -buffer_name irq_hold
report_corners "repaired (before legalisation)"

# New buffers over a macro or the keep-out go first to the edge where their nets are shortest (pull_off.tcl): the
# first trial without this legalised two wire buffers 290 um from their nets and read -5.169 ns at sign-off
source $::env(FLOW)/sgr_core/pull_off.tcl
pull_off

# Legalise only the new and resized cells: the others are locked where they stand, so that their wires stay. The
# first trial, with every cell free, moved 1,585 cells and rerouted 2,633 nets.
lassign [snapshot] places_repaired joins_repaired
set locked {}
dict for {name place} $places_repaired {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
eco_time "legalising with [llength $locked] cells locked"
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net whose pins changed or whose cells moved loses its wires and is routed again
lassign [snapshot] places_after joins_after
set moved {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved $name
    }
}
set touched [dict create]
foreach name $moved {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} $joins_after {
    if {![dict exists $joins_before $name] || [dict get $joins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_time "[llength $moved] cells placed or moved, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_iterations 10 -allow_congestion
eco_time "incremental global route closed"

# Read the repaired timing on the new global routes where the router keeps them
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "eco: no global-route parasitics to read after the repair ($message)"
} else {
    report_corners repaired
}

# Fill and route. Antenna repair follows in a session of its own: here the global router still holds the congested
# incremental state, and repair_antennas stopped on it (GRT-0232).
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set reports [file dirname $::env(OUT)]/reports
eco_time "detailed route"
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
eco_time "routed"
check_placement

write_db $::env(OUT)
