# Cells off the macros, before legalisation.
#
# Repair puts a new buffer on its net's route, and many routes in this block pass over the SRAMs. Legalisation then
# takes such a cell to the nearest free row, often beside its route, and makes room in a full channel by pushing
# other cells out of it. At global route it moved cells up to 328 um, and the slow corner fell from +0.051 to -4.201
# ns (run grt_fence) and from +0.052 to -7.825 ns (run grt_pull_off). pull_off moves each movable cell that overlaps
# a macro's halo or a hard blockage to the nearby point with room where the cell's nets are shortest, and
# pull_off_legalise then legalises the new and changed cells with every other cell locked, so that nothing else
# moves.

# Areas where no cell may stand, in database units: the macros grown by their halo, and hard blockages
proc pull_off_areas {halo} {
    set block [ord::get_db_block]
    set grow [ord::microns_to_dbu $halo]
    set areas {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                               [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $areas
}

# Manhattan distance from a point to a box
proc pull_off_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    expr {$dx + $dy}
}

# Bounding boxes of the other pins of each signal net on a cell, each with a weight: 2 for a net that joins an SRAM
# pin, 1 for the others. An SRAM input allows 0.38 ns of slew and an output 0.06 pF, against 2.5 ns and 0.3 pF for a
# cell, and a buffer whose route crosses a macro otherwise stands at either end of the crossing, since both ends add
# the same wire: in a trial with 180 um channels the buffers of the lower pair's write data stood in the upper channel,
# and 20 A_DIN pins read up to 1.13 ns of slew at global route.
proc pull_off_net_boxes {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        set ys {}
        set weight 1
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                set box [$other getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
                if {[[[$other getInst] getMaster] isBlock]} {
                    set weight 2
                }
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs]} {
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            lappend boxes [list $weight [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]]
        }
    }
    return $boxes
}

proc pull_off_inside {x y areas} {
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# Room grid: row area and placed cell area in bins of 10 um, in square database units
proc pull_off_grid {} {
    global pull_off_bin pull_off_capacity pull_off_used
    set block [ord::get_db_block]
    set pull_off_bin [ord::microns_to_dbu 10.0]
    array unset pull_off_capacity
    array unset pull_off_used
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        for {set i [expr {[$box xMin] / $pull_off_bin}]} {$i * $pull_off_bin < [$box xMax]} {incr i} {
            set x0 [expr {max($i * $pull_off_bin, [$box xMin])}]
            set x1 [expr {min(($i + 1) * $pull_off_bin, [$box xMax])}]
            for {set j [expr {$y0 / $pull_off_bin}]} {$j * $pull_off_bin < $y1} {incr j} {
                set b0 [expr {max($j * $pull_off_bin, $y0)}]
                set b1 [expr {min(($j + 1) * $pull_off_bin, $y1)}]
                set area [expr {double($x1 - $x0) * ($b1 - $b0)}]
                if {[info exists pull_off_capacity($i,$j)]} {
                    set pull_off_capacity($i,$j) [expr {$pull_off_capacity($i,$j) + $area}]
                } else {
                    set pull_off_capacity($i,$j) $area
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        pull_off_take $inst [pull_off_centre $inst] 1
    }
}

proc pull_off_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pull_off_key {x y} {
    global pull_off_bin
    return "[expr {$x / $pull_off_bin}],[expr {$y / $pull_off_bin}]"
}

# Add (sign 1) or remove (sign -1) a cell's area at a point
proc pull_off_take {inst point sign} {
    global pull_off_used
    set master [$inst getMaster]
    set key [pull_off_key {*}$point]
    set area [expr {$sign * double([$master getWidth]) * [$master getHeight]}]
    if {[info exists pull_off_used($key)]} {
        set pull_off_used($key) [expr {$pull_off_used($key) + $area}]
    } else {
        set pull_off_used($key) $area
    }
}

# Whether a bin takes a cell and stays at most 90% full
proc pull_off_room {inst x y} {
    global pull_off_capacity pull_off_used
    set key [pull_off_key $x $y]
    if {![info exists pull_off_capacity($key)]} {
        return 0
    }
    set used [expr {[info exists pull_off_used($key)] ? $pull_off_used($key) : 0.0}]
    set master [$inst getMaster]
    expr {$used + double([$master getWidth]) * [$master getHeight] <= 0.9 * $pull_off_capacity($key)}
}

# The best of a list of candidate points: the least wire added to the cell's nets, and of equals the nearest
proc pull_off_best {inst candidates areas} {
    set core [[ord::get_db_block] getCoreArea]
    set nets [pull_off_net_boxes $inst]
    lassign [pull_off_centre $inst] cx cy
    set best {}
    foreach {x y} $candidates {
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] ||
            [pull_off_inside $x $y $areas] || ![pull_off_room $inst $x $y]} {
            continue
        }
        set wire 0
        foreach net $nets {
            lassign $net weight box
            incr wire [expr {$weight * [pull_off_distance $x $y $box]}]
        }
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {![llength $best] || $wire < [lindex $best 0] ||
            ($wire == [lindex $best 0] && $distance < [lindex $best 1])} {
            set best [list $wire $distance $x $y]
        }
    }
    return $best
}

# Rings of candidates around a forbidden area, 1, 10, 20, 40 and 80 um outside it, every 2 um
proc pull_off_rings {area} {
    lassign $area x0 y0 x1 y1
    set step [ord::microns_to_dbu 2.0]
    set candidates {}
    foreach offset {1.0 10.0 20.0 40.0 80.0} {
        set d [ord::microns_to_dbu $offset]
        set left [expr {$x0 - $d}]
        set right [expr {$x1 + $d}]
        set bottom [expr {$y0 - $d}]
        set top [expr {$y1 + $d}]
        for {set x $left} {$x <= $right} {incr x $step} {
            lappend candidates $x $bottom $x $top
        }
        for {set y $bottom} {$y <= $top} {incr y $step} {
            lappend candidates $left $y $right $y
        }
    }
    return $candidates
}

proc pull_off_move {inst best} {
    lassign $best wire distance x y
    set box [$inst getBBox]
    pull_off_take $inst [pull_off_centre $inst] -1
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    pull_off_take $inst [list $x $y] 1
    return $distance
}

# Move every movable cell that overlaps a forbidden area
proc pull_off {{halo 40.0}} {
    set block [ord::get_db_block]
    set areas [pull_off_areas $halo]
    pull_off_grid
    set off 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
            continue
        }
        set box [$inst getBBox]
        set hits {}
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend hits $area
            }
        }
        if {![llength $hits]} {
            continue
        }
        pull_off_take $inst [pull_off_centre $inst] -1
        set candidates {}
        foreach area $hits {
            lappend candidates {*}[pull_off_rings $area]
        }
        set best [pull_off_best $inst $candidates $areas]
        pull_off_take $inst [pull_off_centre $inst] 1
        if {![llength $best]} {
            puts "pull_off: no place found for [$inst getName]"
            continue
        }
        set farthest [expr {max($farthest, [pull_off_move $inst $best])}]
        incr off
    }
    puts [format "pull_off: %d cells off macros and blockages, farthest %.1f um" $off [ord::dbu_to_microns $farthest]]
}

# Names and places of every cell, for finding what repair changed
proc pull_off_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $places
}

# Cells that are new or changed since a snapshot
proc pull_off_fresh {before} {
    set fresh {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            lappend fresh $name
        }
    }
    return $fresh
}

# Legalise with every cell that did not change since the snapshot locked where it stands, so that only new, resized
# and pulled cells move
proc pull_off_legalise {before} {
    set locked {}
    set fresh [pull_off_fresh $before]
    set fresh_set [dict create]
    foreach name $fresh {
        dict set fresh_set $name 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh_set [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "pull_off: legalising [llength $fresh] new or changed cells with [llength $locked] locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
