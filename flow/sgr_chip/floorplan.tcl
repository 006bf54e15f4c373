# sgr_chip floorplan
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl

# Read the pads, the bond pads and the core's abstract
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# Read the netlist
read_verilog $::env(NETLIST)
link_design sgr_chip

# Outline: the core block, a band of rows for the antenna diodes, the core ring (5 um off the rows, two lines of
# 28 um, 24 um from the pads), the pad ring and its bond pads
set block [ord::get_db_block]
set core [[ord::get_db] findMaster sgr_core]
set core_width [ord::dbu_to_microns [$core getWidth]]
set core_height [ord::dbu_to_microns [$core getHeight]]
set row_margin_x 20.16
set row_margin_y 18.9
set ring_band 90.0
set pad_depth 180.0
set pad_offset 140.0
set die_width [expr {ceil($core_width + 2 * ($row_margin_x + $ring_band + $pad_depth + $pad_offset))}]
set die_height [expr {ceil($core_height + 2 * ($row_margin_y + $ring_band + $pad_depth + $pad_offset))}]

# Centre the rows on the routing grid, 0.48 um across and 0.42 um up
set rows_width [expr {$core_width + 2 * $row_margin_x}]
set rows_height [expr {$core_height + 2 * $row_margin_y}]
set rows_x [expr {round(($die_width - $rows_width) / 2 / 0.48) * 0.48}]
set rows_y [expr {round(($die_height - $rows_height) / 2 / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $rows_x $rows_y [expr {$rows_x + $rows_width}] [expr {$rows_y + $rows_height}]]
puts "die $die_width x $die_height um, rows from ($rows_x, $rows_y)"

# Put the tracks of Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Core block in the middle, rows cleared under it
set core_x [expr {$rows_x + $row_margin_x}]
set core_y [expr {$rows_y + $row_margin_y}]
place_macro -macro_name u_core -location [list $core_x $core_y] -orientation R0 -exact
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

# Keep the rows beside the block's east and west edges only just above and below its pins, where the antenna
# diodes go. Elsewhere, and level with the pins, the rails' vias up to the ring would stand in the way of the runs
# from the pads.
set core_box [[$block findInst u_core] getBBox]
set reach [ord::microns_to_dbu 40.0]
set clear [ord::microns_to_dbu 4.0]
foreach side {west east} {
    set pins_y {}
    foreach iterm [[$block findInst u_core] getITerms] {
        set pin [$iterm getBBox]
        if {[$iterm getSigType] eq "SIGNAL" && (($side eq "west" && [$pin xMin] == [$core_box xMin]) || ($side eq "east" && [$pin xMax] == [$core_box xMax]))} {
            lappend pins_y [$pin yMin] [$pin yMax]
        }
    }
    set low [tcl::mathfunc::min {*}$pins_y]
    set high [tcl::mathfunc::max {*}$pins_y]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set beside [expr {$side eq "west" ? [$bounds xMax] <= [$core_box xMin] : [$bounds xMin] >= [$core_box xMax]}]
        set below [expr {[$bounds yMin] >= $low - $reach && [$bounds yMax] <= $low - $clear}]
        set above [expr {[$bounds yMin] >= $high + $clear && [$bounds yMax] <= $high + $reach}]
        if {$beside && !$below && !$above} {
            odb::dbRow_destroy $row
        }
    }
}

# Pad rows inside the seal ring and the bond pads
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite -offset $pad_offset

# Place the pads by side in the order of the pinout, spread evenly along the rows of the core area. Keeping them
# within it keeps the supply pads' straps clear of the core ring's corners.
source $::env(FLOW)/sgr_chip/pads.tcl
foreach side {north east south west} row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    set pads [set pads_$side]
    if {$side in {north south}} {
        set first $rows_x
        set length $rows_width
    } else {
        set first $rows_y
        set length $rows_height
    }
    set pitch [expr {floor($length / [llength $pads])}]
    if {$pitch < 80.0 + 1.0} {
        error [format "the %s side has %.2f um of rows and cannot take %d pads with a filler between them" $side $length [llength $pads]]
    }
    set location [expr {ceil($first + ($pitch - 80.0) / 2)}]
    foreach pad $pads {
        place_pad -row $row -location $location $pad
        set location [expr {$location + $pitch}]
    }
    puts [format "%s: %d pads over %.2f um, pitch %.0f um, %.0f um of filler between pads" $side [llength $pads] $length $pitch [expr {$pitch - 80.0}]]
}

# Supply nets: the core's and the pads' core supply on VDD and VSS, the pad drivers on IOVDD and IOVSS
foreach {net kind} {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType $kind
    odb::dbBTerm_create $supply $net
}
add_global_connection -net VDD -pin_pattern {^(VDD|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Corners, fillers between the pads, and the pad ring's buses joined by abutment
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Bond pads outside every pad, flush with the pad's bond edge, each with its port
global_connect
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*

# The bond pads carry the ports on TopMetal2. Move each signal's pin down to the bond pad's Metal5, since no signal
# net may reach above Metal5.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal5] {*}$bounds
        $pin setPlacementStatus FIRM
    }
}
remove_io_rows

report_stage floorplan
write_db $::env(OUT)
