# Hand-off netlist
read_db $::env(IN)

# Leave out the cells that only fill the layout: fill, decap, pad fillers, corners and bond pads
set removed {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
    if {[$master getType] eq "COVER" || [$master getType] eq "PAD_SPACER" || ([$master isCore] && ![llength $signals])} {
        lappend removed [$master getName]
    }
}
puts "left out of the netlist: [lsort $removed]"

# Write the netlist, and one with supply pins where asked
write_verilog -remove_cells $removed $::env(NETLIST)
puts "wrote $::env(NETLIST)"
if {[info exists ::env(SUPPLY_NETLIST)]} {
    write_verilog -include_pwr_gnd -remove_cells $removed $::env(SUPPLY_NETLIST)
    puts "wrote $::env(SUPPLY_NETLIST)"
}
