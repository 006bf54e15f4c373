# Cells whose every signal pin is unconnected do nothing, and sign-off's structure check fails their inputs as
# undriven. The repair on the routed core (eco.tcl) can leave a buffer so. Cells without signal pins (fillers,
# decap) are not counted.
proc floating_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set signals 0
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr signals
            if {[$iterm getNet] ne "NULL"} {
                incr connected
            }
        }
        if {$signals && !$connected} {
            lappend found $inst
        }
    }
    return $found
}

# Remove them, and name each in the log
proc remove_floating {stage} {
    set names {}
    foreach inst [floating_cells] {
        lappend names "[$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
    }
    puts "$stage: [llength $names] cells with no signal pin connected removed: $names"
}
