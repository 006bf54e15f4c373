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

# Whether a report names a word as a whole, where names hold letters, digits, '_', '.', '[', ']' and '/'
proc mentions {text word} {
    set start 0
    set length [string length $word]
    while {[set at [string first $word $text $start]] >= 0} {
        set before [string index $text [expr {$at - 1}]]
        set after [string index $text [expr {$at + $length}]]
        if {![regexp {[A-Za-z0-9_.\[\]]} $before] && ![regexp {[A-Za-z0-9_.\[\]]} $after]} {
            return 1
        }
        set start [expr {$at + 1}]
    }
    return 0
}

# Gate pins that the checker names, on the nets that it counts as violating
proc violating_pins {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || ![mentions $text [$net getName]]} {
            continue
        }
        if {![check_antennas -net [$net getName]]} {
            continue
        }
        set named {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                continue
            }
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend loads $name
            if {[mentions $text [[$iterm getInst] getName]]} {
                lappend named $name
            }
        }
        if {![llength $named]} {
            error "antenna_buffer: the report names net [$net getName] but none of its loads ($loads)"
        }
        puts "antenna_buffer: net [$net getName] violates at $named"
        lappend pins {*}$named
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
        lassign [[$iterm getInst] getLocation] x y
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
    if {[llength $unguided]} {
        error "antenna_buffer: the incremental route left nets without a guide: $unguided"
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
