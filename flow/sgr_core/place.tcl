# sgr_core placement
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5

# Global placement, timing and routing driven, with the butterflies fenced below the gap in the bank row
source $::env(FLOW)/sgr_core/guide.tcl
set fence [guide_fence butterflies {1500.0 270.0 2340.0 760.0} {u_fft.u_butterfly0.* u_fft.u_butterfly1.*}]
# With the sample store's 180 um channels, the timing-driven pass's buffering stopped on the transform's spectrum
# select (RSZ-2008, wire step options empty, at its inverter's output). That net stays untouched in global placement;
# repair_design below buffers it like the others.
set spectrum [get_nets u_fft.butterfly_spectrum]
set_dont_touch $spectrum
# Its timing-driven passes keep no buffers: those kept while the cells still spread were dragged apart into chains of
# sg13g2_buf_1, one of which took 2.9 ns from the butterfly's negate register at sign-off (signoff_core_channels)
global_placement -timing_driven -keep_resize_below_overflow 0.0 -routability_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $spectrum
guide_remove $fence

# Stitch the scan chains in placement order
source $::env(FLOW)/sgr_core/scan.tcl

# Share tie cells among neighbouring constant inputs, since synthesis left one for the whole block
source $::env(FLOW)/sgr_core/ties.tcl

# Add the spare clusters, which bring their own ties
source $::env(FLOW)/sgr_core/spares.tcl

# Buffer every net over the fanout limit as a tree of full groups, each buffer at the middle of eight loads that lie
# together. The loads of the one group left short pass up to the next level unbuffered. repair_design's fanout repair
# strung its buffers in chains: 5,119 in release 1.1, where full groups need 3,893.
proc tree_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter] $iterm
}

# Split points into full groups of the limit, cutting the wider side of their box at a multiple of the limit
proc tree_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set cut [expr {$limit * int(ceil([llength $points] / (2.0 * $limit)))}]
    concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [tree_groups [lrange $sorted $cut end] $limit]
}

# Drive a group from a buffer at its middle, sized for the spread of its loads
proc tree_buffer {net group index} {
    set block [ord::get_db_block]
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set master [expr {$spread < 100 ? "sg13g2_buf_2" : ($spread < 300 ? "sg13g2_buf_4" : "sg13g2_buf_8")}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] fanout_tree_$index]
    set output [odb::dbNet_create $block fanout_tree_net_$index]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
    }
    return [$buffer findITerm A]
}

# Nets over the limit, clocks, ties and spare clusters aside
set tree_limit 8
set trees 0
set tree_buffers 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set loads {}
    set skip [expr {[llength [$net getITerms]] <= $tree_limit}]
    foreach iterm [$net getITerms] {
        if {$skip} {
            break
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst isDoNotTouch] || [string match *CLK $pin] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set skip 1
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set outputs 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    if {$skip || [llength $loads] + $outputs <= $tree_limit} {
        continue
    }

    # Build the tree from the leaves up, until the driver sees no more than the limit
    set points [lmap iterm $loads {tree_point $iterm}]
    while {[llength $points] + $outputs > $tree_limit} {
        set inputs {}
        foreach group [tree_groups $points $tree_limit] {
            if {[llength $group] < $tree_limit} {
                lappend inputs {*}[lmap point $group {lindex $point 2}]
                continue
            }
            lappend inputs [tree_buffer $net $group $tree_buffers]
            incr tree_buffers
        }
        set points [lmap iterm $inputs {tree_point $iterm}]
    }
    incr trees
}
puts "fanout trees: $tree_buffers buffers on $trees nets"

# Repair slew, capacitance and long wires on the placed nets. Fanout repair strung sg13g2_buf_1 in chains of up to ten
# (the core reset took 1.52 ns at one of them once routed), so its buffers start at sg13g2_buf_2.
estimate_parasitics -placement
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design
unset_dont_use [get_lib_cells sg13g2_buf_1]

# Legalise, with the buffers that repair put over the macros first moved to the edge where their nets are shortest,
# and tie the new buffers to the supplies
source $::env(FLOW)/sgr_core/pull_off.tcl
pull_off
detailed_placement
check_placement
global_connect

write_db $::env(OUT)
