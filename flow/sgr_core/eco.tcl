# sgr_core: repair on sign-off's extracted parasitics of the routed core, then route what the repair changed
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
proc eco_time {step} {
    puts "eco: [clock format [clock seconds] -format %H:%M:%S] $step"
}
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
# No sg13g2_buf_1 here, since the buffers that this stage inserts drive routed wire: in run route_repair one drove
# 205 fF at 1.29 ns of slew once routed, the worst setup path of signoff_core_repair
set_dont_use [get_lib_cells sg13g2_buf_1]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Sign-off's parasitics at each corner: max RC at slow, min RC at fast. A trial on one typical extraction of the
# flow's own read -0.086 ns at slow where sign-off read -0.346 ns on the same database.
# Placement estimates come first, so that every net that the repair makes or changes is estimated again from where
# its cells stand. Without them the repair read no wire on a new buffer's output, and its driver kept the whole
# extracted network of the net that it drove before (the timer keys parasitics by driver pin), so that the repair
# sized new buffers for no wire.
# The fillers go, and the global router's incremental mode opens, before the estimate: removed after it, the fillers
# left it inconsistent (EST-0104), and the repair's pin swaps need the router open.
remove_fillers
eco_time "incremental global route opened"
global_route -start_incremental
estimate_parasitics -placement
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

lassign [snapshot] places_before joins_before
eco_time "repair"

# Repair slew and capacitance first, then setup and hold. The nets that repair changes are estimated, not extracted,
# and are routed again after legalisation, so slew, capacitance, setup and hold keep a margin.
# A repair that stops (RSZ-0074 in a trial on a small block, where a global route missed a moved pin) keeps what it
# did so far; the stage goes on to legalisation and routing, and the log says which step stopped.
source $::env(FLOW)/sgr_core/mend_hold.tcl
proc repair_steps {pass hold_prefix} {
    foreach step [list \
        {repair_design -slew_margin 30 -cap_margin 20} \
        {repair_timing -setup -setup_margin 0.1 -repair_tns 100} \
        {repair_timing -hold -hold_margin 0.08} \
        [list mend_hold $hold_prefix 0.08]] {
        if {[catch $step message]} {
            puts "eco: $pass: '$step' stopped: $message"
        }
    }
}
repair_steps "first pass" eco_hold

# Delay the interrupt output by one delay cell, and drive the port with a strong buffer after it. In shift the tester
# strobes hl_irq at the tree's mean arrival, and its register is clocked early, so the first routed sign-off missed
# output hold by 0.24 ns at the slow corner. The delay cell alone drove the port's wire and the chip's pad at 0.88 ns
# of slew (run signoff_chip_repair).
set irq_net [[[ord::get_db_block] findBTerm hl_irq] getNet]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$irq_net getName]] -buffer_name irq_hold
set irq_net [[[ord::get_db_block] findBTerm hl_irq] getNet]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$irq_net getName]] -buffer_name irq_drive
report_corners "repaired (before legalisation)"

# New buffers over a macro or the keep-out go first to the edge where their nets are shortest (pull_off.tcl): the
# first trial without this legalised two wire buffers 290 um from their nets and read -5.169 ns at sign-off
source $::env(FLOW)/sgr_core/pull_off.tcl
lassign [snapshot] places_repaired
pull_off

# Legalise only the new and resized cells: the others are locked where they stand, so that their wires stay. The
# first trial, with every cell free, moved 1,585 cells and rerouted 2,633 nets.
proc legalise_fresh {before} {
    lassign [snapshot] places_now
    set locked {}
    dict for {name place} $places_now {
        if {[dict exists $before $name] && [dict get $before $name] eq $place} {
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
}
legalise_fresh $places_before

# The nets of moved cells get new global routes before the second pass: its repair builds buffer trees on them, and a
# route that no longer reaches a moved pin stops it (RSZ-0074 in a trial on a small block)
global_route -end_incremental -congestion_iterations 10 -allow_congestion
global_route -start_incremental

# Second pass where the cells now stand. Pull-off and legalisation move new buffers away from the loads that repair
# sized them for: in run route_repair the worst setup path and every capacitance pin of sign-off sat on such a
# buffer. Each net of a moved cell is estimated again (swapping a cell for its own master marks its nets), and slew,
# capacitance, setup and hold are repaired once more, then pulled off and legalised as before.
lassign [snapshot] places_legal
set moved_again 0
dict for {name place} $places_legal {
    if {[dict exists $places_repaired $name] && [dict get $places_repaired $name] ne $place} {
        set inst [[ord::get_db_block] findInst $name]
        $inst swapMaster [$inst getMaster]
        incr moved_again
    }
}
eco_time "second pass: $moved_again cells moved by pull-off and legalisation"
repair_steps "second pass" eco_hold2
report_corners "second pass (before legalisation)"
source $::env(FLOW)/sgr_core/floating.tcl
remove_floating eco
pull_off
legalise_fresh $places_legal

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
