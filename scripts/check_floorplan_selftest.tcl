# Keep-out checks on faulty copies
source $::env(FLOW)/setup.tcl
read_db $::env(IN)

set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flow/keepout_selftest"}]
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find the square as the check does
set core [$block getCoreArea]
set side [expr {[$core dx] / 6}]
set x0 [$core xMin]
set y1 [$core yMax]
set y0 [expr {$y1 - $side}]
set x1 [expr {$x0 + $side}]
if {[info exists ::env(KEEPOUT)]} {
    lassign [lmap value $::env(KEEPOUT) {ord::microns_to_dbu $value}] x0 y0 x1 y1
}
set middle_x [expr {($x0 + $x1) / 2}]
set middle_y [expr {($y0 + $y1) / 2}]
set micron [ord::microns_to_dbu 1]
puts "selftest: square ($x0 $y0) to ($x1 $y1) dbu of [$block getName], copies in $out"

# Start a routed probe net and return its encoder
proc probe_wire {name layer} {
    global block tech encoder
    set net [odb::dbNet_create $block $name]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    return $net
}

proc write_copy {name} {
    global out
    write_db $out/$name.odb
    puts "selftest: wrote $out/$name.odb"
}

# Place an inverter in the middle of the square
set master [[ord::get_db] findMaster sg13g2_inv_1]
set inst [odb::dbInst_create $block $master keepout_probe_cell]
$inst setLocation $middle_x $middle_y
$inst setPlacementStatus PLACED
write_copy cell
odb::dbInst_destroy $inst

# Run a Metal3 segment right across the square, both ends outside it
set net [probe_wire keepout_probe_segment Metal3]
$encoder addPoint [expr {$x0 - $micron}] $middle_y
$encoder addPoint [expr {$x1 + 5 * $micron}] $middle_y
$encoder end
write_copy segment
odb::dbNet_destroy $net

# Drop one Metal2 to Metal3 via in the middle of the square
set via ""
foreach candidate [$tech getVias] {
    if {[[$candidate getBottomLayer] getName] eq "Metal2" && [[$candidate getTopLayer] getName] eq "Metal3"} {
        set via $candidate
        break
    }
}
set net [probe_wire keepout_probe_via Metal2]
$encoder addPoint $middle_x $middle_y
$encoder addTechVia $via
$encoder end
write_copy via
odb::dbNet_destroy $net

# Add a patch that reaches 0.8 um into the square from a point 0.2 um east of it
set net [probe_wire keepout_probe_patch Metal3]
set east [expr {$x1 + $micron / 5}]
$encoder addPoint $east $middle_y
$encoder addRect -$micron [expr {-$micron / 10}] 0 [expr {$micron / 10}]
$encoder end
write_copy patch
odb::dbNet_destroy $net

# Route an L round the square's south-east corner, 1 um clear of it: the net's bounding box covers the corner but
# none of its shapes enters the square
set net [probe_wire keepout_probe_around Metal3]
$encoder addPoint $middle_x [expr {$y0 - $micron}]
$encoder addPoint [expr {$x1 + $micron}] [expr {$y0 - $micron}]
$encoder addPoint [expr {$x1 + $micron}] $middle_y
$encoder end
write_copy around
odb::dbNet_destroy $net

# Remove every signal wire
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_copy unrouted

# Run the routed keep-out group on each copy, and keep only the copies whose case failed. Each case gives the check
# whose line must appear, the text that must be in it or must not be, and whether the check must exit non-zero.
set cases {
    cell     keepout_cells   keepout_probe_cell    {}                    1
    segment  keepout_signals keepout_probe_segment {}                    1
    via      keepout_signals keepout_probe_via     {}                    1
    patch    keepout_signals keepout_probe_patch   {}                    1
    around   keepout_signals {}                    keepout_probe_around  0
    unrouted keepout_signals {no routed signal net} {}                   1
}
set passed 0
set failed 0
foreach {name check wanted unwanted must_fail} $cases {
    set ::env(CHECKS) keepout
    set ::env(IN) $out/$name.odb
    set status [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
    set exited [expr {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : 0}]
    set line [lsearch -inline -regexp [split $output \n] "^(PASS|FAIL) $check: "]
    set faults {}
    if {$status && !$exited} {
        lappend faults "the check did not run: [lindex [split $output \n] end]"
    }
    if {$line eq ""} {
        lappend faults "no $check line"
    }
    if {$wanted ne "" && ![string match "FAIL *$wanted*" $line]} {
        lappend faults "no FAIL naming $wanted"
    }
    if {$unwanted ne "" && [string first $unwanted $line] >= 0} {
        lappend faults "$unwanted named"
    }
    if {$must_fail && !$exited} {
        lappend faults "exit code 0"
    }
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: [join $faults {, }]"
    } else {
        incr passed
        puts "PASS $name"
        file delete $out/$name.odb
    }
    puts "  $line"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
