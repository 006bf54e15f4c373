# Floorplan targets of sgr_core
source $::env(FLOW)/setup.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set passed 0
set failed 0

# The placed core gets every group; CHECKS=keepout reads a routed database for the keep-out group alone
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "placed"}]
if {$checks ni {placed keepout}} {
    puts "FAIL checks: unknown group '$checks', expected placed or keepout"
    exit 1
}

proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {dbu} {
    format %.2f [ord::dbu_to_microns $dbu]
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    if {$failed} {
        exit 1
    }
    exit 0
}

# Utilisation: cells and macros over the core; placed, it lies below the final 53% that the tree and repairs reach
if {$checks eq "placed"} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match *fill* [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set utilisation [expr {100.0 * $area / [$core area]}]
    verdict utilisation [expr {$utilisation >= 45.0 && $utilisation <= 53.0}] [format "%.1f%% of the core, placed" $utilisation]
}

# Keep-out: a square of a sixth of the core width at the northwest corner
set side [expr {[$core dx] / 6}]
set x0 [$core xMin]
set y1 [$core yMax]
set y0 [expr {$y1 - $side}]
set x1 [expr {$x0 + $side}]

# Take another square from KEEPOUT (x0 y0 x1 y1 in um) only to try the checks on a design without this floorplan
if {[info exists ::env(KEEPOUT)]} {
    lassign [lmap value $::env(KEEPOUT) {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set side [expr {$x1 - $x0}]
    puts "KEEPOUT: square ([um $x0] [um $y0]) to ([um $x1] [um $y1]) um instead of the floorplan's"
}
set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside [$inst getName]
    }
}
verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside the [um $side] um square[expr {[llength $inside] ? " ([lrange $inside 0 4])" : ""}]"
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr rows
    }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows inside it"
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $covered} {
        lappend missing $layer
    }
}
verdict keepout_wiring [expr {![llength $missing]}] "routing blockage over it on [lsort -unique $covered]; missing: [expr {[llength $missing] ? $missing : {none}}]"

# Signal wiring is there only once the core is routed, so its check belongs to the routed group
if {$checks eq "placed"} {
    puts "keepout_signals: judged on the routed core and its ECO (CHECKS=keepout)"
}

# Boxes of one wire: its segments and vias as the database widens and extends them, then its patches. The path
# iterator skips patches (RECT), and the decoder cannot hand their offsets to Tcl, so the offsets are read from the
# wire's raw operands, in order, and placed at the decoder's point before each patch.
proc wire_boxes {wire} {
    global paths path path_shape decoder
    set boxes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    set origins {}
    set point {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            if {![llength $point]} {
                error "[[$wire getNet] getName]: a patch before any point"
            }
            lappend origins $point
        }
    }
    if {![llength $origins]} {
        return $boxes
    }

    # Read each patch's offsets: odb's RECT opcode (14) carries the first, three OPERAND opcodes (11) the rest
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        if {$index + 3 >= $length || [lsort -unique [lmap step {1 2 3} {expr {[$wire getOpcode [expr {$index + $step}]] & 0x1f}}]] ne "11"} {
            error "[[$wire getNet] getName]: a patch at operand $index without its four offsets"
        }
        lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        incr index 3
    }
    if {[llength $offsets] != [llength $origins]} {
        error "[[$wire getNet] getName]: [llength $origins] patches decoded, [llength $offsets] in the operands"
    }
    foreach origin $origins offset $offsets {
        lassign $origin x y
        lassign $offset left bottom right top
        lappend boxes [list [expr {$x + min($left, $right)}] [expr {$y + min($bottom, $top)}] \
                           [expr {$x + max($left, $right)}] [expr {$y + max($bottom, $top)}]]
    }
    return $boxes
}

# Signal wiring: every box of every signal net tested against the square, special wiring included
if {$checks eq "keepout"} {
    set wired {}
    set routed 0
    set unrouted {}
    set tested 0
    set failure [catch {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set decoder [odb::dbWireDecoder]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set boxes {}
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                incr routed
                set boxes [wire_boxes $wire]
            } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted [$net getName]
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            incr tested [llength $boxes]
            foreach box $boxes {
                lassign $box left bottom right top
                if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                    lappend wired [$net getName]
                    break
                }
            }
        }
    } message]
    if {$failure} {
        verdict keepout_signals 0 "could not read the wiring: $message"
    } else {
        set detail "[llength $wired] signal nets with wiring over it[expr {[llength $wired] ? " ([lrange $wired 0 4])" : ""}]"
        append detail ", $tested boxes of $routed routed nets tested"
        if {!$routed} {
            append detail ", no routed signal net in the database"
        }
        if {[llength $unrouted]} {
            append detail ", [llength $unrouted] nets of two or more pins without wiring ([lrange $unrouted 0 4])"
        }
        verdict keepout_signals [expr {![llength $wired] && $routed && ![llength $unrouted]}] $detail
    }
    finish
}

# Pin sides: clock and reset north, front end west, host link east, test south
set sides {clk north rst_n north fe_* west hl_* east test_mode south scan_* south}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set die [$block getDieArea]
            set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$found ne $side || ([$box yMax] > $y0 && $found eq "west") || ([$box xMin] < $x1 && $found eq "north")} {
                lappend misplaced "$name ($found, wanted $side)"
            }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports; misplaced: [expr {[llength $misplaced] ? $misplaced : {none}}]"

# Macros: R0 or MX, inside the core, apart, pins facing the logic
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set wrong {}
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        lappend wrong "[$inst getName] is $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend wrong "[$inst getName] leaves the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIXED"} {
        lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
    }
    set pin_edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
    if {$pin_edge == [$core yMin] || $pin_edge == [$core yMax]} {
        lappend wrong "[$inst getName] has its pins on the core's edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
            lappend wrong "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 10 && ![llength $wrong]}] "[llength $macros] macros; faults: [expr {[llength $wrong] ? $wrong : {none}}]"

# Supplies: every supply pin on VDD or VSS, and each net's grid in one piece
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins off their net[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
foreach supply {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $supply} message]}]
    verdict grid_$supply $ok [expr {$ok ? "connected" : $message}]
}

# Scan: every flop a scan flop with reset, four chains from scan_in[i] to scan_out[i] balanced within a few flops,
# each enable on scan_en, and a synchroniser's first stage followed by its own second stage
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return [concat $found [$net getBTerms]]
}

proc pins_named {loads pin} {
    lmap load $loads {expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq $pin ? $load : [continue]}}
}

set plain {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match sg13g2_sdfrb* $master] && ![string match spare_* [$inst getName]]} {
        dict set flops [$inst getName] 0
    }
}
verdict scan_flops [expr {![llength $plain] && [dict size $flops]}] "[dict size $flops] scan flops, [llength $plain] plain flops left"

set enabled [pins_named [loads_through_buffers [[$block findBTerm scan_en] getNet]] SCE]
set lengths {}
set faults {}
for {set index 0} {$index < 4} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set last ""
    while {1} {
        set loads [loads_through_buffers $net]
        set next [pins_named $loads SCD]
        set ports [lmap load $loads {expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]}}]
        if {![llength $next]} {
            if {[llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$index\]"} {
                lappend faults "chain $index ends at {$ports} after $last"
            }
            if {[string match *stage1_reg $last]} {
                lappend faults "chain $index ends on $last"
            }
            break
        }
        if {[llength $next] != 1} {
            lappend faults "chain $index splits after $last"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
            lappend faults "chain $index meets [$inst getName] twice or off the flops"
            break
        }
        if {[string match *stage1_reg $last] && [lmap pin [pins_named $loads D] {$pin getInst}] ne [list $inst]} {
            lappend faults "$last shifts into [$inst getName], which is not its second stage"
        }
        if {[$inst findITerm SCE] ni $enabled} {
            lappend faults "[$inst getName] has no scan enable"
        }
        set last [$inst getName]
        dict set flops $last 1
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths [llength [lmap {name seen} $flops {expr {$seen ? $name : [continue]}}]]
}
set counts [lmap total $lengths previous [concat 0 [lrange $lengths 0 end-1]] {expr {$total - $previous}}]
set loose [llength [lmap {name seen} $flops {expr {$seen ? [continue] : $name}}]]
set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
verdict scan_chains [expr {![llength $faults] && !$loose && $spread <= 4}] "lengths $counts, $loose flops on no chain; faults: [expr {[llength $faults] ? [lrange $faults 0 4] : {none}}]"

# Routing layers: signal pins and wires on Metal1 to Metal5, supply pins on TopMetal1
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set above [lsort -unique [lmap layer $layers {expr {$layer in $signal_layers ? [continue] : $layer}}]]
verdict pin_layers [expr {![llength $above]}] "signal pins on [lsort -unique $layers]"
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
verdict supply_pin_layers [expr {[lsort -unique $supply_layers] eq "TopMetal1"}] "supply pins on [lsort -unique $supply_layers]"
set flow_layers {}
foreach script [glob $::env(FLOW)/sgr_core/*.tcl] {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
        if {[regexp {set_routing_layers\s+-signal\s+(\S+)} $line -> range]} {
            lappend flow_layers $range
        }
    }
    close $channel
}
verdict flow_layers [expr {[llength $flow_layers] && [lsort -unique $flow_layers] eq "Metal2-Metal5"}] "set_routing_layers -signal [lsort -unique $flow_layers]"

finish
