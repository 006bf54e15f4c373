# sgr_core: a buffer part-way along each clock wire that leaves a clock pin over the clock slew limit.
#
# Sign-off limits the slew at every clock pin to 150 ps at the typical corner. The flow reads the slow and fast corners
# only, so this stage judges the slow one, which is never faster than typical, on sign-off's parasitics of the routed
# core: an input pin of a clock net over 150 ps there gets an sg13g2_buf_8 in front of it, halfway between the net's
# driver and the pin, which splits the wire. One pin a net is buffered in each round, the worst, and the nets that
# changed are timed again on the placement estimate before the next round. Only the new buffers are legalised, with
# every other cell in place, and only the nets that changed are routed again. Where no pin is over, the database
# passes through unchanged.
#
# In run release_v1_2 the tree left u_fft.period_wr_data[99]_reg/CLK 318 um from its driver, clock_slew_626167, at
# 177 ps at typical and 246 ps at slow; no other clock pin was over 106 ps at slow.
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
source $::env(FLOW)/sgr_core/pull_off.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
set limit 0.150

proc slew_time {step} {
    puts "clock_slew: [clock format [clock seconds] -format %H:%M:%S] $step"
}

# Clock pins of the registers and macros over the limit at slow, worst first, as {slew pin net}. Inputs of the tree's
# own buffers are not clock pins in the limit's sense: their slew shows at the pins that they drive.
proc clock_pins {} {
    set pins [all_registers -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
                    lappend pins [get_pins [$iterm getName]]
                }
            }
        }
    }
    return $pins
}
proc over_limit {limit} {
    set over {}
    set count 0
    set worst 0
    set worst_pin ""
    foreach pin [clock_pins] {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "clock_slew: no pin $name in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        incr count
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            error "clock_slew: no slew at $name"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$iterm getName]
        }
        if {$slew > $limit} {
            lappend over [list $slew [$iterm getName] [$net getName]]
        }
    }
    if {!$count} {
        error "clock_slew: no clock pin found"
    }
    slew_time "$count clock pins timed, [llength $over] over [expr {1000 * $limit}] ps at slow; the worst\
        [format %.1f [expr {1000 * $worst}]] ps at $worst_pin"
    return [lsort -real -decreasing -index 0 $over]
}

# The point on the line from a net's driver to a pin that lies nearest to halfway and at least 50 um from every macro
# and outside every hard blockage, so that pull_off, which clears a halo of 40 um round the macros, leaves the cell
# there; of two equally near, the one on the pin's side, since a buffer there gives the pin a short wire however long
# the rest. In run release_v1_2 the halfway point of net26165 lay over u_period_buffer.u_sram2, and pull_off took the
# buffer back beside the driver (238 ps at slow); a point 2.3 um outside the halo, where the cell overlapped it, went
# the same way.
proc place_on_line {driver iterm areas} {
    set x0 [[$driver getBBox] xCenter]
    set y0 [[$driver getBBox] yCenter]
    set x1 [[$iterm getBBox] xCenter]
    set y1 [[$iterm getBBox] yCenter]
    for {set k 0} {$k <= 50} {incr k} {
        foreach t [list [expr {0.5 + 0.01 * $k}] [expr {0.5 - 0.01 * $k}]] {
            set x [expr {round($x0 + $t * ($x1 - $x0))}]
            set y [expr {round($y0 + $t * ($y1 - $y0))}]
            if {![pull_off_inside $x $y $areas]} {
                return [list $x $y]
            }
        }
    }
    return [list $x1 $y1]
}

# First the routed core as it stands, on sign-off's parasitics. Where a pin is over, the fillers come out and the
# incremental global route opens before the placement estimate, which the new and changed nets keep, as in fix.tcl,
# and sign-off's parasitics are read again for the rest.
read_spef -corner slow $::env(SPEF_SLOW)
set over [over_limit $limit]
set buffered 0
if {[llength $over]} {
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_spef -corner slow $::env(SPEF_SLOW)
    set over [over_limit $limit]
    set before [pull_off_snapshot]
    set areas [pull_off_areas 50.0]
    set planned [dict create]
    for {set round 1} {$round <= 4 && [llength $over]} {incr round} {
        set done {}
        foreach entry $over {
            lassign $entry slew name netname
            puts "clock_slew: round $round: $name at [format %.1f [expr {1000 * $slew}]] ps on $netname"
            if {$netname in $done} {
                continue
            }
            lappend done $netname
            set iterm [[ord::get_db_block] findITerm $name]
            set net [[ord::get_db_block] findNet $netname]
            set driver ""
            foreach term [$net getITerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    set driver $term
                }
            }
            if {$driver eq ""} {
                error "clock_slew: $netname has no driving cell pin"
            }
            set x [place_on_line $driver $iterm $areas]
            set y [lindex $x 1]
            set x [lindex $x 0]
            set kept [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_slew_buffer_$buffered
            [$iterm getInst] setDoNotTouch $kept
            set new ""
            foreach term [[$iterm getNet] getITerms] {
                if {[$term getIoType] eq "OUTPUT"} {
                    set new [$term getInst]
                }
            }
            if {$new eq "" || [[$new getMaster] getName] ne "sg13g2_buf_8" || $new eq [$driver getInst]} {
                error "clock_slew: no new buffer in front of $name"
            }
            [$iterm getNet] setSigType CLOCK
            dict set planned [$new getName] [list $x $y]
            puts "clock_slew: [$new getName] in front of $name, driven by [[$driver getInst] getName], at\
                ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
            incr buffered
        }
        set over [over_limit $limit]
    }
    if {[llength $over]} {
        error "clock_slew: still over the limit after four rounds: $over"
    }

    pull_off
    pull_off_legalise $before
    check_placement
    # Legalising can move a buffer far from its planned point where the rows are full, as they are in front of the
    # SRAMs' pins, so the clock pins are timed again on the legal placement, and the stage stops if any is still over
    # the limit.
    dict for {name point} $planned {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        set moved [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        puts "clock_slew: $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) after legalising,\
            [ord::dbu_to_microns $moved] um from its planned point"
    }
    estimate_parasitics -placement
    read_spef -corner slow $::env(SPEF_SLOW)
    set over [over_limit $limit]
    if {[llength $over]} {
        error "clock_slew: over the limit after legalising: $over"
    }

    # Every net of a new or moved cell loses its wires and is taken by the incremental route
    set touched [dict create]
    foreach name [pull_off_fresh $before] {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
    global_route -end_incremental -congestion_iterations 10 -allow_congestion
    # A net inside one routing cell can come out of the incremental route without a guide (see antenna_buffer.tcl):
    # it gets the routing cells under its pins, grown by one cell, on Metal1 to Metal3
    set tech [ord::get_db_tech]
    set step [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
    set die [[ord::get_db_block] getDieArea]
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $step - 1) * $step)}]
        set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $step - 1) * $step)}]
        set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $step + 2) * $step)}]
        set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $step + 2) * $step)}]
        foreach {layer via} {Metal1 Metal2 Metal2 Metal2 Metal3 Metal3} {
            odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        slew_time "$name had no guide: guides on Metal1 to Metal3 around its pins"
    }
    slew_time "[dict size $touched] nets routed again: [dict keys $touched]"

    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/clock_slew_drc.rpt -verbose 1
    check_placement
    set count [check_antennas -report_file $reports/clock_slew_antennas.rpt]
    if {$count} {
        error "clock_slew: $count antenna violations after routing the new buffers"
    }
}
slew_time "$buffered clock buffers in all"

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "clock_slew: [llength $unrouted] nets without wires: [lrange $unrouted 0 19]"
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
