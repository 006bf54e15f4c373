# sgr_core: the last fixes on sign-off's parasitics of the repaired core, second of two sessions (fix_shift.tcl is the
# first). Every slew or capacitance violation at slow or fast gets a stronger driver, nets that sign-off's extraction
# reads as partly annotated are routed again, and only what changed is legalised and routed.
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
proc fix_time {step} {
    puts "fix: [clock format [clock seconds] -format %H:%M:%S] $step"
}
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use [get_lib_cells sg13g2_buf_1]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# As in eco.tcl: fillers out and the incremental global route open before the placement estimate, which the new
# and changed nets keep, then sign-off's parasitics for the rest
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_corners extracted

# Places before the first session's changes, and what each net joins now
set places_before [dict create]
set handle [open $::env(PLACES)]
foreach line [split [read $handle] \n] {
    if {$line ne ""} {
        dict set places_before {*}$line
    }
}
close $handle
proc places_now {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}
proc joins_now {} {
    set joins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set joins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $joins
}
set joins_before [joins_now]

# Nets that the extraction reads as partly annotated: their drivers, from the timer's annotation report
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial {}
set section ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $name -> section]} {
        continue
    }
    if {$name ne "" && $section eq "partially unannotated" && [llength [get_pins -quiet $name]]} {
        lappend partial [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
}
fix_time "[llength $partial] partly annotated nets: $partial"

# Pins over their slew or capacitance limit, at either corner
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set pins {}
foreach line [split $violators \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
    }
}
# SRAM inputs within 3% of their slew limit at slow count as violations too: run fix_trial2 left two A_BIST_WEN pins
# 0.598 ns against 0.5952 ns at sign-off, which read 0.59 ns here. The limit is the smallest max_transition of the
# macro's slow Liberty (0.5952 ns on every input of both SRAMs).
set near 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![info exists slew_limit($name)]} {
        set handle [open $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib]
        set text [read $handle]
        close $handle
        set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text]
        set limits [lmap {match value} $values {set value}]
        if {![llength $limits]} {
            error "fix: no max_transition in the slow Liberty of $name"
        }
        set slew_limit($name) [tcl::mathfunc::min {*}$limits]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || [get_property $pin is_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > 0.97 * $slew_limit($name)} {
            puts "fix: [get_full_name $pin] slew [format %.3f $slew] ns, limit $slew_limit($name) ns"
            lappend pins [get_full_name $pin]
            incr near
        }
    }
}
set pins [lsort -unique $pins]
fix_time "[llength $pins] pins over their slew or capacitance limit, $near of them SRAM inputs within 3% of it"

# Each violation's driver: a buffer weaker than sg13g2_buf_8 becomes one, a stronger buffer gets an sg13g2_buf_8 at the
# middle of its loads, which splits the wire, and any other cell gets an sg13g2_buf_8 beside it
set drivers {}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend drivers [get_full_name $driver]
    }
}
set upsized 0
set buffered 0
set upsizes {}
foreach name [lsort -unique $drivers] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        puts "fix: $name is a macro output, left"
        continue
    }
    if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
        puts "fix: $name drives a clock net, left"
        continue
    }
    if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
        puts "fix: $name: $master to sg13g2_buf_8"
        lappend upsizes $cell
        incr upsized
    } else {
        set net [get_nets -of_objects $pin]
        lassign [$inst getLocation] x y
        if {[regexp {^sg13g2_buf_(8|16)$} $master]} {
            set xs {}
            set ys {}
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend xs [[$iterm getBBox] xCenter]
                    lappend ys [[$iterm getBBox] yCenter]
                }
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        }
        puts "fix: $name ($master): sg13g2_buf_8 at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name fix_drive_$buffered
        incr buffered
    }
}
fix_time "$upsized buffers upsized, $buffered buffers inserted"

# SRAM outputs within 3% of their capacitance limit get an sg13g2_buf_4 at the pin, so that the macro drives only the
# buffer. Release run release_v1 left u_period_buffer.u_sram1.u_macro/B_DOUT[8] at 63.82 fF against 64 fF, a flop
# 232 um away on 61 fF of wire. The load is the top of the timer's capacitance range at either corner.
set near_cap 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![info exists cap_limit($name)]} {
        set handle [open $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib]
        set text [read $handle]
        close $handle
        set limits [lmap {match value} [regexp -all -inline {max_capacitance\s*:\s*"?([0-9.]+)} $text] {set value}]
        if {![llength $limits]} {
            error "fix: no max_capacitance in the slow Liberty of $name"
        }
        set cap_limit($name) [tcl::mathfunc::min {*}$limits]
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set load [expr {1e12 * max([$net capacitance [sta::find_scene slow] max], [$net capacitance [sta::find_scene fast] max])}]
        if {$load > 0.97 * $cap_limit($name)} {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            puts "fix: [get_full_name $pin] drives [format %.4f $load] pF, limit $cap_limit($name) pF: sg13g2_buf_4 at the pin"
            insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
                -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
                -buffer_name fix_macro_$near_cap
            incr near_cap
        }
    }
}
fix_time "$near_cap SRAM outputs within 3% of their capacitance limit buffered"

# Upsize only after every insertion: insert_buffer after replace_cell stopped at EST-0104 (inconsistent parasitics
# state) on sign-off's parasitics in run release_v1_2
foreach cell $upsizes {
    replace_cell $cell sg13g2_buf_8
}

# Repair setup to 0.15 ns. Flat timing of the chip reads pin capacitance at the top of the Liberty range, as this
# timer does, and read +0.003 ns on release_v1 where this stage began at +0.014 ns.
if {[catch {repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "fix: setup repair stopped: $message"
}
report_corners "fixed (before legalisation)"

# Every port meets a buffer, as sign-off's electrical check asks of a port that switches: an input port whose net
# reaches a cell other than a buffer or an antenna diode, or joins more pins than the kit's fanout limit of 8, gets an
# sg13g2_buf_8 where the port stands, and an output port driven by a cell other than a buffer gets one in front of it.
# A delay cell counts as a buffer here, as it does for that check.
# The flow's port buffering leaves out inputs under case analysis, so test_mode ran across the block to 7 muxes with 27
# antenna diodes, 862 fF in the block's slow view, and the chip's pad gave it 2.5 ns of slew against its 1.2 ns limit
# (run signoff_chip_estimates); run signoff_core_estimates found fe_rst_n, hl_rst_n, hl_tx_clk, scan_in[0] and
# scan_in[3] without a buffer. The clock inputs keep their muxes. The forwarded clock hl_tx_clk, an output that
# the host-link clock mux drove beside its tree's root (run fix_trial2), gets its buffer like any other output.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]] &&
            [get_property [get_ports [get_full_name $source]] direction] eq "input"} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set ported 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
        [$bterm getName] in $clock_ports} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_antennanp"} {
            continue
        }
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            lappend cells $master
        }
    }
    set plain [lsearch -all -inline -not -regexp $cells {^sg13g2_(buf|dlygate)}]
    set pins [llength [$net getITerms]]
    if {![llength $plain] && $pins <= 8} {
        continue
    }
    set box [$bterm getBBox]
    puts "fix: port [$bterm getName] ([string tolower $direction]) meets [lsort -unique $plain] on $pins pins: sg13g2_buf_8 at the port"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] -buffer_name fix_port_$ported
    incr ported
}

# A stronger driver takes delay out of paths that hold repair lengthened on purpose, such as an SRAM data input behind
# a delay cell that drove the wire: each endpoint under 0.05 ns of hold gets a delay cell in front of it
source $::env(FLOW)/sgr_core/mend_hold.tcl
mend_hold fix_hold 0.05
report_corners "hold mended (before legalisation)"
report_check_types -max_slew -max_capacitance -violators

# A spare cluster's tie net that the extraction reads partly: run fix_trial2 routed spare_11_2_tie_low again and the
# extraction read the same two pieces, the spare mux's A0 and A1 joined to nothing, where the routed branch met the
# rest end to end on Metal2. Each load cell but the first gets a tie cell of its own beside it, so that the tree of
# one long net becomes short nets of one cell each. The new tie cells are not dont_touch, which would keep them off
# the supply nets in global_connect. A cell and a net must not share a name: the written netlist then stops Yosys,
# and the extraction's name map reads such nets as unannotated (run make_signoff_release, first pass).
set tied 0
foreach name [lsort -unique $partial] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set tie_master [[$driver getInst] getMaster]
    set tie_pin [[$driver getMTerm] getName]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [[$iterm getInst] getName] $iterm
        }
    }
    foreach inst_name [lrange [dict keys $loads] 1 end] {
        set inst [[ord::get_db_block] findInst $inst_name]
        set tie [odb::dbInst_create [ord::get_db_block] $tie_master [[$driver getInst] getName]_split_$tied]
        set new_net [odb::dbNet_create [ord::get_db_block] ${name}_split_$tied]
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$tie findITerm $tie_pin] connect $new_net
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [dict get $loads $inst_name] {
            $iterm disconnect
            $iterm connect $new_net
        }
        $inst setDoNotTouch $kept
        incr tied
    }
    puts "fix: $name driven by [[$driver getInst] getName] split into [dict size $loads] nets"
}
fix_time "$tied tie cells added for partly read tie nets"

# Legalise the new and changed cells with every other cell locked, off the macros first
source $::env(FLOW)/sgr_core/pull_off.tcl
pull_off
set before_legal [places_now]
set locked {}
dict for {name place} $before_legal {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} {
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
fix_time "legalising with [llength $locked] cells locked"
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net whose pins changed, whose cells moved, or that the extraction reads partly loses its wires
set places_after [places_now]
set joins_after [joins_now]
set touched [dict create]
foreach name $partial {
    dict set touched $name 1
}
set moved 0
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        incr moved
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
dict for {name pins} $joins_after {
    if {![dict exists $joins_before $name] || [dict get $joins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
fix_time "$moved cells placed or moved, [dict size $touched] nets rerouted"

# Each touched net gets one pin taken off and put back, so that the incremental route takes it: a net that no cell
# change in this session marks, such as a partly read one or one that fix_shift.tcl made, would be left unrouted
foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        # A spare cell is dont_touch, which forbids the disconnection: lift it for the moment
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion
fix_time "incremental global route closed"

# The incremental route can leave a touched net without a guide, and the detailed router then leaves it unrouted: in
# run fix_trial2, net28811 from a shift hold cell to a synchroniser's D pin, both in one routing cell, reached
# 6_final.odb with no wire. A plain global route after it routed that net but also guided the other touched nets
# without the usage of the routed ones, and detailed routing ended with 160 shorts to the Metal5 straps (trial
# fix_guides). Such a net gets guides of its own instead: the routing cells under its pins' bounding box, grown by
# one cell, on Metal1 to Metal3.
proc unguided {names} {
    set left {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
            ![llength [$net getGuides]]} {
            lappend left $name
        }
    }
    return $left
}
set left [unguided [dict keys $touched]]
if {[llength $left]} {
    set tech [ord::get_db_tech]
    set step [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
    set die [[ord::get_db_block] getDieArea]
    foreach name $left {
        set net [[ord::get_db_block] findNet $name]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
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
        fix_time "$name had no guide: guides over ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to\
            ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) on Metal1 to Metal3"
    }
    set left [unguided [dict keys $touched]]
    if {[llength $left]} {
        error "fix: nets still without a guide: $left"
    }
}

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
fix_time "detailed route"
detailed_route -output_drc $reports/fix_drc.rpt -verbose 1
fix_time "routed"
check_placement
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
# Sign-off's parasitics item fails on any of them; the flow goes on so that the run shows the rest
if {[llength $unrouted]} {
    puts "fix: WARNING [llength $unrouted] nets without wires after detailed routing: [lrange $unrouted 0 19]"
} else {
    puts "fix: every net with two or more pins has wires"
}

write_db $::env(OUT)
