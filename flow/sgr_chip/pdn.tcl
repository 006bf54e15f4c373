# sgr_chip power grid
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)

# Cells and pads on the supply nets that the floorplan made
add_global_connection -net VDD -pin_pattern {^(VDD|vdd)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring geometry: VDD outside, VSS inside. No line is wider than 28 um, since TopMetal wider than 30 um needs slits.
set ring_offset 5.0
set ring_spacing 5.0
set ring_width 28.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
                   [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# Depth from a pad's bond edge to a line at some distance outside the core area
proc pad_depth {pad outside} {
    set box [[[ord::get_db_block] findInst $pad] getBBox]
    lassign $::core_box c0 c1 c2 c3
    switch -glob $pad {
        u_pad_north_* { return [expr {[ord::dbu_to_microns [$box yMax]] - ($c3 + $outside)}] }
        u_pad_south_* { return [expr {($c1 - $outside) - [ord::dbu_to_microns [$box yMin]]}] }
        u_pad_east_* { return [expr {[ord::dbu_to_microns [$box xMax]] - ($c2 + $outside)}] }
        u_pad_west_* { return [expr {($c0 - $outside) - [ord::dbu_to_microns [$box xMin]]}] }
    }
}

# A box over a pad and beyond, from along and depth ranges in the pad's own frame (depth from its bond edge)
proc pad_box {pad along depth} {
    set box [[[ord::get_db_block] findInst $pad] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    lassign $along a0 a1
    lassign [lsort -real $depth] d0 d1
    switch -glob $pad {
        u_pad_north_* { return [list [expr {$x0 + $a0}] [expr {$y1 - $d1}] [expr {$x0 + $a1}] [expr {$y1 - $d0}]] }
        u_pad_south_* { return [list [expr {$x0 + $a0}] [expr {$y0 + $d0}] [expr {$x0 + $a1}] [expr {$y0 + $d1}]] }
        u_pad_east_* { return [list [expr {$x1 - $d1}] [expr {$y0 + $a0}] [expr {$x1 - $d0}] [expr {$y0 + $a1}]] }
        u_pad_west_* { return [list [expr {$x0 + $d0}] [expr {$y0 + $a0}] [expr {$x0 + $d1}] [expr {$y0 + $a1}]] }
    }
}

# The straps, each a net, a layer, a box and the boxes that need TopVia2 down to TopMetal1. VDD leaves its pad on
# the pad's TopMetal2 pin, VSS on its TopMetal1 pin, and each strap crosses a ring line of the other net on the
# layer that line is not drawn on.
# Each pad gets two straps of 28 um side by side.
set straps {}
foreach inst [get_cells u_pad_*_vdd*] {
    set pad [get_full_name $inst]
    set near [pad_depth $pad [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]]
    set far [pad_depth $pad [expr {$ring_offset + $ring_width + $ring_spacing}]]
    foreach along {{7.5 35.5} {44.5 72.5}} {
        set box [pad_box $pad $along [list 141.5 $far]]
        if {[string match u_pad_north_* $pad] || [string match u_pad_south_* $pad]} {
            lappend straps VDD TopMetal2 $box {}
        } else {
            lappend straps VDD TopMetal2 $box [list [pad_box $pad $along [list $near $far]]]
        }
    }
}
foreach inst [get_cells u_pad_*_vss*] {
    set pad [get_full_name $inst]
    set near [pad_depth $pad [expr {$ring_offset + $ring_width}]]
    set far [pad_depth $pad $ring_offset]
    foreach along {{5.0 33.0} {47.0 75.0}} {
        set box [pad_box $pad $along [list 160.0 $far]]
        set ring_via [pad_box $pad $along [list $near $far]]
        if {[string match u_pad_north_* $pad] || [string match u_pad_south_* $pad]} {
            lappend straps VSS TopMetal1 $box [list $ring_via]
        } else {
            lappend straps VSS TopMetal2 $box [list [pad_box $pad $along {160.0 178.0}] $ring_via]
        }
    }
}

# Keep the core straps out of the east and west pad straps, which cross the ring on TopMetal2
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set keepouts {}
foreach {net layer box vias} $straps {
    if {$layer eq "TopMetal2" && [llength $vias]} {
        lassign [microns_to_dbu $box] x0 y0 x1 y1
        set margin [ord::microns_to_dbu 5.0]
        lappend keepouts [odb::dbObstruction_create $block $top2 [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}

# Core ring, TopMetal2 across and TopMetal1 up
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset

# Rails of the diode rows, joined to the ring's TopMetal1 sides
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}

# Horizontal TopMetal2 straps over the core block, ring to ring
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -spacing 15.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Join the straps to the block's TopMetal1 supply pins
define_pdn_grid -name block -macro -instances u_core -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# TopVia2 arrays at 1.96 um pitch, 0.5 um inside the box
proc via_array {swire box} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [microns_to_dbu $box] x0 y0 x1 y1
    set columns [expr {($x1 - $x0 - 1000 - 900) / 1960 + 1}]
    set rows [expr {($y1 - $y0 - 1000 - 900) / 1960 + 1}]
    set name pad_via_${columns}_$rows
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [odb::new_dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize 900
        $params setYCutSize 900
        $params setXCutSpacing 1060
        $params setYCutSpacing 1060
        $params setXBottomEnclosure 500
        $params setYBottomEnclosure 500
        $params setXTopEnclosure 500
        $params setYTopEnclosure 500
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Strap each supply pad to its ring line
foreach {name layer box vias} $straps {
    set swire [odb::dbSWire_create [$block findNet $name] ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}[microns_to_dbu $box] STRIPE
    foreach via $vias {
        via_array $swire $via
    }
}

foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)
