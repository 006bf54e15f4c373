# Shared tie cells of sgr_core
#
# Synthesis leaves one tie cell of each level for the whole block. Each of its loads is given to a tie cell shared
# with at most seven neighbours: the pins of one SRAM in order along its pin edge, and other cells in groups around
# the nearest free load. A spare cluster keeps its own tie nets, so that the metal-only ECO can move a spare input
# off them without touching a cell.
set block [ord::get_db_block]
set tie_fanout 8
set tie_reach [ord::microns_to_dbu 80.0]

proc tie_pin_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# Split loads into groups of at most tie_fanout, neighbours together
proc tie_groups {loads fanout reach} {
    set groups {}

    # Group the pins of each SRAM along its pin edge
    set by_owner [dict create]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
        dict lappend by_owner $owner $iterm
    }
    dict for {owner pins} $by_owner {
        if {$owner eq ""} {
            continue
        }
        set sorted [lsort -integer -index 1 [lmap iterm $pins {list $iterm {*}[tie_pin_point $iterm]}]]
        for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
            lappend groups [lmap entry [lrange $sorted $first [expr {$first + $fanout - 1}]] {lindex $entry 0}]
        }
    }

    # Group other cells around the leftmost free load, nearest first, within reach
    if {[dict exists $by_owner ""]} {
        set free [lsort -integer -index 1 [lmap iterm [dict get $by_owner ""] {list $iterm {*}[tie_pin_point $iterm]}]]
        while {[llength $free]} {
            lassign [lindex $free 0] seed x y
            set near {}
            foreach entry $free {
                lassign $entry iterm px py
                lappend near [list [expr {abs($px - $x) + abs($py - $y)}] $entry]
            }
            set near [lsort -integer -index 0 $near]
            set group {}
            set taken {}
            foreach item $near {
                lassign $item distance entry
                if {[llength $group] == $fanout || $distance > $reach} {
                    break
                }
                lappend group [lindex $entry 0]
                lappend taken $entry
            }
            lappend groups $group
            set rest {}
            foreach entry $free {
                if {$entry ni $taken} {
                    lappend rest $entry
                }
            }
            set free $rest
        }
    }
    return $groups
}

# Replace each block-wide tie cell by shared ones at the middle of their loads
set shared 0
set replaced 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_tie*" *] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set port [[lindex [$master getMTerms] 0] getName]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set port [$mterm getName]
        }
    }
    set net [[$inst findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        error "ties: [$net getName] reaches a port"
    }

    foreach group [tie_groups $loads $tie_fanout $tie_reach] {
        set xs [lmap iterm $group {lindex [tie_pin_point $iterm] 0}]
        set ys [lmap iterm $group {lindex [tie_pin_point $iterm] 1}]
        set tie [odb::dbInst_create $block $master [$master getName]_shared_$shared]
        set tie_net [odb::dbNet_create $block tie_net_$shared]
        $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $port] connect $tie_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $tie_net
        }
        incr shared
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr replaced
}
puts "ties: $replaced block-wide tie cells replaced by $shared shared ones, at most $tie_fanout loads each"
