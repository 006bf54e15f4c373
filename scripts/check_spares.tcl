# Spare and decap targets of sgr_core
read_db $::env(IN)

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 200.0]
set passed 0
set failed 0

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

# Group the spare cells by cluster
set clusters {}
set cell_area 0.0
set decap_area 0.0
set wide_fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> cluster role]} {
        dict set clusters $cluster $role $inst
    }
    if {[string match sg13g2_decap_* $name]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[regexp {^sg13g2_fill_(4|8)$} $name]} {
        incr wide_fill
    } elseif {![$master isBlock] && ![string match sg13g2_fill_* $name]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check that a pin is held by a tie cell
proc tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# A cluster is two scan flops, a NAND, a NOR, an inverter and a mux, every input but the clock tied
set wanted {flop0 {sg13g2_sdfrb* {D SCD SCE RESET_B}} flop1 {sg13g2_sdfrb* {D SCD SCE RESET_B}} nand {sg13g2_nand2* {A B}}
            nor {sg13g2_nor2* {A B}} inverter {sg13g2_inv* A} mux {sg13g2_mux2* {A0 A1 S}}}
set complete {}
set faults {}
dict for {cluster cells} $clusters {
    set ok 1
    dict for {role rule} $wanted {
        lassign $rule pattern pins
        if {![dict exists $cells $role] || ![string match $pattern [[[dict get $cells $role] getMaster] getName]]} {
            lappend faults "$cluster has no $role"
            set ok 0
            continue
        }
        foreach pin $pins {
            if {![tied [dict get $cells $role] $pin]} {
                lappend faults "$cluster ${role}/$pin is not tied"
                set ok 0
            }
        }
    }
    if {$ok} {
        lappend complete [[dict get $cells inverter] getLocation]
    }
}
verdict spare_cells [expr {![llength $faults]}] "[llength $complete] complete clusters of [dict size $clusters][expr {[llength $faults] ? "; [lrange $faults 0 4]" : ""}]"

# One cluster for every 200 um square, found within half its diagonal of the square's centre, or of the row
# nearest to it
set squares [expr {int(ceil([$core area] / double($pitch) / $pitch))}]
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set rows [expr {([$core dy] + $pitch - 1) / $pitch}]
set bare {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {min([$core xMin] + $column * $pitch + $pitch / 2, [$core xMax])}]
        set y [expr {min([$core yMin] + $row * $pitch + $pitch / 2, [$core yMax])}]
        set reach inf
        foreach row_box [lmap r [$block getRows] {$r getBBox}] {
            set px [expr {min(max($x, [$row_box xMin]), [$row_box xMax])}]
            set py [expr {min(max($y, [$row_box yMin]), [$row_box yMax])}]
            set reach [expr {min($reach, $pitch / sqrt(2) + hypot($px - $x, $py - $y))}]
        }
        set near 0
        foreach spot $complete {
            if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend bare "${column},${row}"
        }
    }
}
verdict spare_count [expr {[llength $complete] >= $squares}] "[llength $complete] clusters for [format %.2f [expr {[$core area] / 1e12}]] mm2 of core, at least $squares"
verdict spare_spread [expr {![llength $bare]}] "[expr {$columns * $rows}] squares, without a cluster nearby: [expr {[llength $bare] ? $bare : {none}}]"

# Decap at 5% of the standard-cell area at least, and in every gap of four sites or more
set share [expr {$cell_area > 0 ? 100.0 * $decap_area / $cell_area : 0}]
verdict decap_area [expr {$share >= 5.0}] [format "%.0f um2 of decap, %.1f%% of %.0f um2 of cells" $decap_area $share $cell_area]
verdict decap_gaps [expr {$decap_area > 0 && $wide_fill == 0}] "$wide_fill fill cells of four or eight sites where decap fits"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
