# sgr_chip diodes and routing
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
source $platform/setRC.tcl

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

# Repair hold at the block's pins. The block's views carry the insertion of its own clock trees, which the pin
# budgets of the front-end and link inputs leave to the top.
read_liberty -corner slow $::env(VIEWS)/sgr_core_slow_1p08V_125C.lib
read_liberty -corner fast $::env(VIEWS)/sgr_core_fast_1p32V_m40C.lib
read_sdc flow/sgr_chip/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
report_checks -path_delay min -group_path_count 3
write_db $::env(PLACED)

# Global route on Metal2 to Metal5, the rails keeping Metal1
set_routing_layers -signal Metal2-Metal5
global_route -verbose
repair_antennas -iterations 3
check_placement
write_db $::env(GLOBAL)

# Detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# Add diodes where the routed topology still breaks the ratio, and route those nets again
repair_antennas -iterations 3
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Fill the rows, so that the wells run on between the diodes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_stage route
write_db $::env(OUT)
