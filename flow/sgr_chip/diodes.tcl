# sgr_chip antenna diodes and output buffers beside the block's pins
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)

# Add an antenna diode on a net, in the rows near a point
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
proc add_diode {name net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::diode diode_[regsub -all {\[(\d+)\]} $name {_\1}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# Put a diode beside each signal pin of the block, since its abstract carries no gate inside. The diode on an output
# net also guards the output pad's gate, where the same net reaches it on the same layers.
set core_box [[$block findInst u_core] getBBox]
set row_height [ord::microns_to_dbu 3.78]
foreach iterm [[$block findInst u_core] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [dict create north [expr {[$core_box yMax] - $y}] south [expr {$y - [$core_box yMin]}] \
                   east [expr {[$core_box xMax] - $x}] west [expr {$x - [$core_box xMin]}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
        north { set y [expr {[$core_box yMax] + $row_height}] }
        south { set y [expr {[$core_box yMin] - 2 * $row_height}] }
        east { set x [expr {[$core_box xMax] + [ord::microns_to_dbu 2.0]}] }
        west { set x [expr {[$core_box xMin] - [ord::microns_to_dbu 4.0]}] }
    }
    add_diode [[$iterm getMTerm] getName] [$iterm getNet] $x $y
}

# Drive each block output whose pad lies more than 600 um away from a buffer beside the pin, so that the block's
# view drives a short net. A Liberty arc is measured against a lumped load and cannot carry the chip's wire
# resistance: scan_out[3] leaves the block through about 960 ohm of its own wire and reached its pad through
# another 730 ohm, where its view gave the pad 1.05 ns of slew and flat timing 1.20 ns, and the view was 0.100 ns
# kinder than flat timing at slow (run release_v1_1). The buffer drives the chip's wire in both analyses alike.
# The host link's outputs are left as they are, timed as a group against their forwarded clock hl_tx_clk, with
# their pads within about 510 um.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach iterm [[$block findInst u_core] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"
        || [string match hl_tx_* $name]} {
        continue
    }
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "PAD_OUTPUT"} {
            lappend pads $load
        }
    }
    if {[llength $pads] != 1} {
        error "diodes.tcl: $name reaches [llength $pads] output pads"
    }
    set pad [lindex $pads 0]
    set box [$pad getBBox]
    set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
    if {$distance <= 600.0} {
        continue
    }
    # Beside the diode, one row further from the block
    set edges [dict create north [expr {[$core_box yMax] - $y}] south [expr {$y - [$core_box yMin]}] \
                   east [expr {[$core_box xMax] - $x}] west [expr {$x - [$core_box xMin]}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
        north { set y [expr {[$core_box yMax] + 2 * $row_height}] }
        south { set y [expr {[$core_box yMin] - 3 * $row_height}] }
        east { set x [expr {[$core_box xMax] + [ord::microns_to_dbu 8.0]}] }
        west { set x [expr {[$core_box xMin] - [ord::microns_to_dbu 12.0]}] }
    }
    set suffix [regsub -all {\[(\d+)\]} $name {_\1}]
    set inst [odb::dbInst_create $block $buffer_master out_buffer_$suffix]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${suffix}_buffered]
    $pad disconnect
    $pad connect $driven
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $driven
    puts [format "output buffer: %s, its pad %.0f um from the pin" $name $distance]
    incr buffered
}
puts "output buffers $buffered"

# Legalise the diodes and buffers and tie them to the rails
detailed_placement
check_placement
global_connect
puts "antenna diodes [llength [get_cells diode_*]]"

write_db $::env(OUT)
