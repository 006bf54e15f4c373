# sgr_core: the last antenna repair, for a gate that diodes leave over its ratio.
#
# In run make_signoff_release (first pass), the diode rounds after the last fixes left bist_sample_dout[244] at
# _53598_/A3 with a ratio of 368 on Metal4 against 200, though rounds two and three each inserted four diodes on it.
# Here each gate pin that the checker still names gets an sg13g2_buf_8 beside it: the long wire then ends on the
# buffer's input, whose gate area (0.7254 um2) is three to four times that of a logic input (0.19 to 0.24 um2), and the
# gate itself hangs on a short new net. Only the new buffers are legalised, with every other cell locked, and only
# the nets that changed are routed again. Where the checker names nothing, the database passes through unchanged.
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
source $::env(FLOW)/sgr_core/pull_off.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

proc antenna_time {step} {
    puts "antenna_buffer: [clock format [clock seconds] -format %H:%M:%S] $step"
}

# Gate pins that the checker's report marks: it lists every pin of a violating net ("Net: NAME", then
# "  Pin: INSTANCE/PIN (MASTER)"), with a ratio line for each layer, and ends each ratio over its limit with
# "(VIOLATED)". A line that fits none of these, or a marked ratio outside a pin, stops the stage.
proc violating_pins {report} {
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> pin master]} {
        } elseif {[regexp {^\s+Layer:\s+\S+\s*$} $line] || [string trim $line] eq ""} {
        } elseif {[regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+[-0-9.e+]+\s*$} $line] ||
                  [regexp {^\s+Required ratio:\s+[-0-9.e+]+ \([A-Za-z ]+\)\s*(\(VIOLATED\))?\s*$} $line]} {
            if {[string match *(VIOLATED)* $line]} {
                if {$pin eq ""} {
                    error "antenna_buffer: a violated ratio outside a pin in $report: $line"
                }
                if {$pin ni $pins} {
                    puts "antenna_buffer: net $net violates at $pin ($master)"
                    lappend pins $pin
                }
            }
        } else {
            error "antenna_buffer: unread line in $report: $line"
        }
    }
    return $pins
}

set buffered 0
for {set round 1} {$round <= 2} {incr round} {
    set report $reports/antennas_before_buffer_$round.rpt
    set count [check_antennas -report_file $report]
    if {!$count} {
        antenna_time "round $round: no antenna violation"
        break
    }
    set pins [violating_pins $report]
    if {![llength $pins]} {
        error "antenna_buffer: check_antennas counts $count violations, and no violating net was found in $report"
    }
    antenna_time "round $round: $count violations on [llength $pins] gate pins"

    remove_fillers
    global_route -start_incremental
    set before [pull_off_snapshot]
    foreach name $pins {
        set iterm [[ord::get_db_block] findITerm $name]
        if {$iterm eq "NULL" || ![llength [get_pins -quiet $name]]} {
            error "antenna_buffer: no pin $name in the database"
        }
        set box [$iterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set kept [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna_buffer_$buffered
        [$iterm getInst] setDoNotTouch $kept
        puts "antenna_buffer: antenna_buffer_$buffered in front of $name"
        incr buffered
    }
    pull_off
    pull_off_legalise $before
    check_placement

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
    set unguided {}
    foreach name [dict keys $touched] {
        set net [[ord::get_db_block] findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    # A net inside one routing cell, such as a buffer's short net to its gate, can come out of the incremental route
    # without a guide, as net28811 did in fix.tcl: it gets the routing cells under its pins, grown by one cell, on
    # Metal1 to Metal3
    set tech [ord::get_db_tech]
    set step [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
    set die [[ord::get_db_block] getDieArea]
    foreach name $unguided {
        set net [[ord::get_db_block] findNet $name]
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
        antenna_time "$name had no guide: guides over ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to\
            ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) on Metal1 to Metal3"
    }
    antenna_time "[dict size $touched] nets routed again: [dict keys $touched]"

    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/antenna_buffer_drc.rpt -verbose 1
    check_placement
}
check_antennas -report_file $reports/antennas.rpt
antenna_time "$buffered antenna buffers in all"

set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    puts "antenna_buffer: WARNING [llength $unrouted] nets without wires: [lrange $unrouted 0 19]"
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
