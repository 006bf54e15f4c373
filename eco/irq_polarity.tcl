# hl_irq polarity ECO
source $::env(FLOW)/setup.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc eco_note {text} {
    puts "irq eco: [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Where each cell stands, to show afterwards that none has moved
proc snapshot_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set places_before [snapshot_places]

# Trace the port back to its register. The repair stages may have put buffers and delay cells on the way, and
# anything else there would change the logic, so it stops the ECO.
set register [$block findInst u_packet.hl_irq_reg]
if {$register eq "NULL"} {
    error "no register u_packet.hl_irq_reg in [$::env(IN)]"
}
set port [$block findBTerm hl_irq]
set nets [list [$port getNet]]
set buffers {}
set driver [[driver_of [$port getNet]] getInst]
while {$driver ne $register} {
    set inputs [signal_pins $driver input]
    set master [[$driver getMaster] getName]
    if {[llength $inputs] != 1 || ![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
        error "[$driver getName] ($master) lies between u_packet.hl_irq_reg and hl_irq and is not a buffer"
    }
    set buffers [linsert $buffers 0 $driver]
    set nets [linsert $nets 0 [[lindex $inputs 0] getNet]]
    set driver [[driver_of [lindex $nets 0]] getInst]
}
eco_note "hl_irq comes from [$register getName] through [llength $buffers] buffers: [lmap inst $buffers {$inst getName}]"

# Find the last net on the way where other loads leave the port's branch. The inverter goes in front of the
# branch there, so the register's other loads (the scan chain) keep the true level.
set fork_index 0
for {set index 0} {$index < [llength $nets]} {incr index} {
    if {[load_count [lindex $nets $index]] > 1} {
        set fork_index $index
    }
}
set fork [lindex $nets $fork_index]
if {$fork_index < [llength $buffers]} {
    set branch [lindex [signal_pins [lindex $buffers $fork_index] input] 0]
    eco_note "the inverter takes net [$fork getName] ahead of [[$branch getInst] getName]"
} else {
    set branch $port
    eco_note "the inverter takes net [$fork getName] and drives the port"
}

# Pick the unused spare inverter nearest the register: its input on a tie cell, its output open
lassign [centre $register] register_x register_y
set spare NULL
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_inverter$} [$inst getName]]} {
        continue
    }
    set input [lindex [signal_pins $inst input] 0]
    set output [lindex [signal_pins $inst output] 0]
    if {[$output getNet] ne "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set tie_cell [[driver_of [$input getNet]] getInst]
    if {![string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$spare eq "NULL" || $distance < $best} {
        set spare $inst
        set best $distance
    }
}
if {$spare eq "NULL"} {
    error "no unused spare inverter"
}
eco_note "spare [$spare getName] ([[$spare getMaster] getName]) at [ord::dbu_to_microns $best] um from the register"

# Open incremental global routing before the edits, so that it sees the changed nets
global_route -start_incremental

# Take the spare's input off its tie net and put it on the fork, and hang the branch on its output.
# The spare keeps its dont_touch, which is lifted only for the edit, so that later repairs leave it alone.
set spare_input [lindex [signal_pins $spare input] 0]
set spare_output [lindex [signal_pins $spare output] 0]
set tie [$spare_input getNet]
set inverted [odb::dbNet_create $block irq_inverted]
if {$inverted eq "NULL"} {
    error "net irq_inverted exists already"
}
$spare setDoNotTouch 0
$spare_input disconnect
$spare_input connect $fork
$spare_output connect $inverted
$spare setDoNotTouch 1
if {$branch eq $port} {
    $port connect $inverted
} else {
    $branch disconnect
    $branch connect $inverted
}
eco_note "[$spare getName]: A from [$tie getName] to [$fork getName], Y drives irq_inverted"

# Route the three changed nets again
set touched [list $fork $inverted $tie]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
eco_note "detailed route of [lmap net $touched {$net getName}]"
# Route to zero violations. Read back from the routed core, the router marks spacing errors on Metal1 and Metal2,
# mostly between clock nets with their non-default rule and the rails, and its repair passes rip up neighbouring
# nets to clear them. With one pass only (-droute_end_iter 1) the second core kept 184 violations, a Metal3 short
# between irq_inverted and result_index[14] among them, so every pass runs and any violation left stops the ECO.
set drc_report $reports/irq_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
    error "the router wrote no violation report ($drc_report)"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
eco_note "$violations routing violations left"
if {$violations} {
    error "the ECO's route ends with $violations violations ($drc_report)"
}
eco_note "detailed route done"

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
eco_note "wrote [file rootname $::env(OUT)].odb, .def and .v"

# Check that no cell was added, removed or moved, and that the new wiring breaks no antenna rule. Diodes would
# add cells, so a violation stops the ECO instead of being repaired.
set places_after [snapshot_places]
set changed 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
    if {![dict exists $places_before $name] || ![dict exists $places_after $name]
        || [dict get $places_before $name] ne [dict get $places_after $name]} {
        incr changed
    }
}
eco_note "$changed cells added, moved or resized, [llength [$block getInsts]] cells in all"
if {$changed} {
    error "the ECO changed the base layers"
}
set antennas [check_antennas -report_file $reports/irq_eco_antennas.rpt]
eco_note "$antennas antenna violations"
if {$antennas} {
    error "the rerouted nets break antenna rules"
}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        error "net [$net getName] has no wire after routing"
    }
}

