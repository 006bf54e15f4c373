# Scan chains of sgr_core
set block [ord::get_db_block]
set chain_count 4
set band_height [ord::microns_to_dbu 40.0]

# Trace a clock net back through clock gates and buffers to its port or clock mux
proc clock_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

# Collect the scan flops by clock tree
set domains {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
    }
}

# Keep each synchroniser's stages together and in order, so that a first stage feeds only its second stage and
# never ends a chain
set followers {}
foreach inst [concat {*}[dict values $domains]] {
    if {![string match *stage1_reg [$inst getName]]} continue
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "[$inst getName] feeds [llength $next] flops, not one second stage"
    }
    dict set followers $inst [lindex $next 0]
}
set seconds [dict values $followers]

# Order each tree's flops along horizontal bands, alternating direction, and the trees from west to east
set units {}
set trees {}
dict for {source insts} $domains {
    set keyed {}
    set x_sum 0
    foreach inst $insts {
        if {$inst in $seconds} continue
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? 10000000 - $x : $x}]
        set unit [expr {[dict exists $followers $inst] ? [list $inst [dict get $followers $inst]] : [list $inst]}]
        lappend keyed [list [expr {$band * 10000000 + $along}] $unit]
        incr x_sum $x
    }
    lappend trees [list [expr {$x_sum / [llength $insts]}] $source [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]]
}
foreach tree [lsort -integer -index 0 $trees] {
    puts "scan: [llength [lindex $tree 2]] units clocked from [lindex $tree 1]"
    lappend units {*}[lindex $tree 2]
}

# Cut the order into chains of nearly equal length, between units
set total [llength [concat {*}$units]]
set chains [lrepeat $chain_count {}]
set index 0
foreach unit $units {
    if {[llength [lindex $chains $index]] >= ($total + $chain_count - 1) / $chain_count} {
        incr index
    }
    lset chains $index [concat [lindex $chains $index] $unit]
}

# Stitch each chain from scan_in to scan_out, the port driven by a buffer beside the last flop
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    set net [odb::dbNet_create $block "scan_out_$index"]
    $port connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $index has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
