# sgr_chip top on the ECO'd sgr_core
source $::env(FLOW)/setup.tcl
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block findInst u_core]
if {$core eq "NULL"} {
    error "no block instance u_core in $::env(IN)"
}
set master [$core getMaster]
set folder [file dirname $::env(OUT)]

proc chip_eco_note {text} {
    puts "chip eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Where each cell stands, to show afterwards that none has moved
proc snapshot_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
            [[$inst getMaster] getName]]
    }
    return $places
}

# Sections of a written abstract: the macro's header, each pin and the obstructions, with the antenna lines apart
proc abstract_sections {path} {
    set shapes [dict create]
    set antennas [dict create]
    set section ""
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set section "macro $name"
        } elseif {[regexp {^PIN\s+(\S+)} $line -> name]} {
            set section "pin $name"
        } elseif {$line eq "OBS"} {
            set section "obstructions"
        } elseif {$section eq "" || $line eq ""} {
            continue
        }
        if {[string match ANTENNA* $line]} {
            dict lappend antennas $section $line
        } else {
            dict lappend shapes $section $line
        }
    }
    close $channel
    return [list $shapes $antennas]
}

# Sections whose lines differ between two abstracts
proc changed_sections {before after} {
    set changed {}
    foreach section [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        if {![dict exists $before $section] || ![dict exists $after $section]
            || [dict get $before $section] ne [dict get $after $section]} {
            lappend changed $section
        }
    }
    return $changed
}

set places_before [snapshot_places]

# Write the block's abstract as the top holds it, and the ECO'd one through the same writer in a scratch database.
# They go into a folder of their own, since KLayout reads every LEF beside the DEF that it streams.
set abstracts $folder/abstracts
file mkdir $abstracts
set routed_lef $abstracts/sgr_core_routed_top.lef
set eco_lef $abstracts/sgr_core_eco_written.lef
odb::write_macro_lef [$master getLib] $routed_lef
set scratch [odb::dbDatabase_create]
odb::read_lef $scratch $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set scratch_lib [odb::read_lef $scratch $::env(CORE_LEF)]
if {$scratch_lib eq "NULL" || [$scratch_lib findMaster [$master getName]] eq "NULL"} {
    error "$::env(CORE_LEF) holds no macro [$master getName]"
}
odb::write_macro_lef $scratch_lib $eco_lef
chip_eco_note "abstracts written for comparison: $routed_lef and $eco_lef"

# Stop on any change of size, pins or obstructions. The top's wires end on the block's pins and pass its
# obstructions, so such a change would need the top routed again, which a metal-only ECO of the block must not need.
lassign [abstract_sections $routed_lef] routed_shapes routed_antennas
lassign [abstract_sections $eco_lef] eco_shapes eco_antennas
if {![dict size $routed_shapes] || ![dict size $eco_shapes]} {
    error "an abstract came out empty: $routed_lef or $eco_lef"
}
set moved [changed_sections $routed_shapes $eco_shapes]
if {[llength $moved]} {
    error "the ECO'd block's abstract differs from the routed top's in size, pins or obstructions: [join $moved {, }]"
}
chip_eco_note "size, [llength [$master getMTerms]] pins and obstructions unchanged"

# Move u_core onto the ECO'd abstract, so that the top's checks read the ECO'd antenna figures
set figures [changed_sections $routed_antennas $eco_antennas]
if {[llength $figures]} {
    chip_eco_note "antenna figures differ on [join $figures {, }]"
} else {
    chip_eco_note "antenna figures unchanged"
}
set routed_lib [$master getLib]
set eco_lib [odb::read_lef $db $::env(CORE_LEF)]
set eco_master [$eco_lib findMaster [$master getName]]
if {![$core swapMaster $eco_master]} {
    error "u_core cannot take the ECO'd abstract of [$master getName]"
}
odb::dbLib_destroy $routed_lib
chip_eco_note "u_core now on library [$eco_lib getName], the top kept as routed"

# Check that no cell moved and that the top's wires still meet the antenna rules. Diodes would add cells, so a
# violation stops the run instead of being repaired.
set places_after [snapshot_places]
set changed 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
    if {![dict exists $places_before $name] || ![dict exists $places_after $name]
        || [dict get $places_before $name] ne [dict get $places_after $name]} {
        incr changed
    }
}
chip_eco_note "$changed cells added, removed, moved or resized, [llength [$block getInsts]] cells in all"
if {$changed} {
    error "the top's placement changed"
}
set reports $folder/reports
file mkdir $reports
set antennas [check_antennas -report_file $reports/antenna.rpt]
chip_eco_note "$antennas antenna violations"
if {$antennas} {
    error "the top breaks antenna rules on the ECO'd block's figures, see $reports/antenna.rpt"
}

write_db $::env(OUT)
chip_eco_note "wrote $::env(OUT)"
