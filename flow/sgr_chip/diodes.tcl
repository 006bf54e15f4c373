# sgr_chip antenna diodes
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
# net also guards the output pad's gate, which the same net reaches on the same layers.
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

# Legalise the diodes and tie them to the rails
detailed_placement
check_placement
global_connect
puts "antenna diodes [llength [get_cells diode_*]]"

write_db $::env(OUT)
