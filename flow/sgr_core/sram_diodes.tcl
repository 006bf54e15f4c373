# sgr_core: an antenna diode for each SRAM input.
#
# The checker in the flow counts the wire that routing adds to a macro's input, but not the SRAM's own wire behind the
# pin, so repair_antennas passes nets that break the limit on the GDS. Each SRAM input therefore gets an
# sg13g2_antennanp in the first free row in front of its pin, before global routing, so that the short wire from the
# pin to the diode joins the diode to the gate on the low layers. Clock pins, whose tree is built, and inputs that a
# tie cell drives are left out. The other cells are locked while the diodes are legalised, so that nothing else moves.

# A net that a tie cell drives has its diffusion already: the tied inputs (A_DLY, the byte masks) need no diode
proc sram_diodes_tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc sram_diodes {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    if {$diode eq "NULL"} {
        error "sram_diodes: no sg13g2_antennanp in the library"
    }
    set halo [ord::microns_to_dbu 40.0]
    set added {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [string match *_CLK [[$iterm getMTerm] getName]] || [sram_diodes_tied $net]} {
                continue
            }
            # The pins stand on the macro's edge toward the rows: the diode goes beyond the halo on that side
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $halo - [$diode getHeight]}]
            } else {
                set y [expr {[$box yMax] + $halo}]
            }
            set name sram_diode_[llength $added]
            set cell [odb::dbInst_create $block $diode $name]
            $cell setLocation [expr {$x - [$diode getWidth] / 2}] $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $net
            lappend added [list $cell $iterm]
        }
    }
    if {![llength $added]} {
        error "sram_diodes: no SRAM input net found"
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    # Distance from each pin to its diode, for the log
    set distances {}
    foreach pair $added {
        lassign $pair cell iterm
        set pin [$iterm getBBox]
        set box [$cell getBBox]
        set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
        lappend distances [ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]]
    }
    set distances [lsort -real $distances]
    puts [format "sram_diodes: %d diodes, pin to diode %.1f um at least, %.1f um median, %.1f um at most" \
              [llength $added] [lindex $distances 0] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
}
