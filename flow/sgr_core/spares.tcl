# Spare clusters of sgr_core
set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 200.0]
set clock_net [[$block findBTerm clk] getNet]
set spare_cells {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
                 inverter sg13g2_inv_1 mux sg13g2_mux2_1 low sg13g2_tielo high sg13g2_tiehi}

# Find the point of a row nearest to a spot, since squares on a macro or the keep-out have no rows
proc nearest_row_point {x y} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - 20000)}]
        set py [$box yMin]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

# Place one cluster at the centre of every 200 um square, inputs tied; the flops stay on the core clock so that
# they are timed, and only the gates are held from repair. global_connect passes over held cells, so their
# supplies are joined here.
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set rows [expr {([$core dy] + $pitch - 1) / $pitch}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set prefix spare_${column}_${row}
        set x [expr {min([$core xMin] + $column * $pitch + $pitch / 2, [$core xMax])}]
        set y [expr {min([$core yMin] + $row * $pitch + $pitch / 2, [$core yMax])}]
        lassign [nearest_row_point $x $y] x y
        set low [odb::dbNet_create $block ${prefix}_tie_low]
        set high [odb::dbNet_create $block ${prefix}_tie_high]
        foreach {role master} $spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getSigType] eq "POWER"} {
                    $iterm connect [$block findNet VDD]
                    continue
                }
                if {[$iterm getSigType] eq "GROUND"} {
                    $iterm connect [$block findNet VSS]
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    continue
                }
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
            if {$role eq "low"} {
                [$inst findITerm L_LO] connect $low
            } elseif {$role eq "high"} {
                [$inst findITerm L_HI] connect $high
            }
            if {![string match flop* $role]} {
                $inst setDoNotTouch 1
            }
        }
    }
}
puts "spares: [expr {$columns * $rows}] clusters on a $columns x $rows grid of 200 um squares"
