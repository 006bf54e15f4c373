# Netlists and cell models for Icarus

# Write a database's netlist, without the cells that have no signal pin or no model (fill, decap, bond pads)
proc write_netlist_of_db {database netlist} {
    set script [file rootname $netlist]_write.tcl
    set handle [open $script w]
    puts $handle [string map [list @DATABASE@ $database @NETLIST@ $netlist] {
        read_db {@DATABASE@}
        set removed {}
        foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
            set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
            if {![llength $signals] || [string match bondpad* [$master getName]]} { lappend removed [$master getName] }
        }
        puts "removed from the netlist: $removed"
        write_verilog -remove_cells $removed {@NETLIST@}
    }]
    close $handle
    puts "writing $netlist from $database"
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit $script >& [file rootname $netlist]_write.log}]} {
        return -code error "openroad could not write $netlist, see [file rootname $netlist]_write.log"
    }
}

proc plain_name {name} {
    string trimleft [string trim $name] \\
}

# Read a netlist into ::cells (instance to cell), ::pins (instance to pin to net), ::sinks (net to instance and pin)
# and ::aliases (net to the nets assigned from it), and keep its statements for write_sim_netlist
proc read_netlist {netlist} {
    set handle [open $netlist]
    set ::statements [split [read $handle] ";"]
    close $handle
    set ::modules 0
    set ::cells {}
    set ::pins {}
    set ::sinks {}
    set ::aliases {}
    set ::declared {}
    set index -1
    foreach statement $::statements {
        incr index
        set statement [string trim $statement]
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst connections]} {
            if {$cell eq "module"} {
                incr ::modules
                continue
            }
            set inst [plain_name $inst]
            dict set ::cells $inst $cell
            dict set ::declared $inst $index
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
                set net [plain_name $net]
                dict set ::pins $inst $pin $net
                dict lappend ::sinks $net [list $inst $pin]
            }
        } elseif {[regexp {^(?:endmodule\s+)?module\s} $statement]} {
            incr ::modules
        } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            dict lappend ::aliases [plain_name $right] [plain_name $left]
        }
    }
    puts "read $netlist: [dict size $::cells] instances"
}

# Write the netlist read last with every instance that shares a net's name renamed, because Verilog forbids the
# clash; return the file to simulate
proc write_sim_netlist {netlist copy} {
    set clashes {}
    dict for {inst index} $::declared {
        if {[dict exists $::sinks $inst]} {
            set statement [lindex $::statements $index]
            regsub {^(\s*\S+\s+)(\S+)} $statement {\1\2_instance} statement
            lset ::statements $index $statement
            lappend clashes $inst
        }
    }
    if {![llength $clashes]} {
        return $netlist
    }
    puts "note: [llength $clashes] instances in $netlist share a net's name ([lindex $clashes 0] and others), renamed for Icarus"
    set handle [open $copy w]
    puts -nonewline $handle [join $::statements ";"]
    close $handle
    return $copy
}

# Write the kit's cell models with a 0.2 ns delay on every flop and latch output. In zero-delay Icarus the models
# lose bits behind a clock tree: a leaf's flop sees new data from a flop on a shorter branch in the same time step.
proc write_delayed_cells {kit copy} {
    set handle [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
    set models [read $handle]
    close $handle
    set count [regsub -all {buf \((Q|Q_N), (int_fwire_IQN?)\);} $models {buf #(0.2) (\1, \2);} models]
    if {$count < 10} {
        return -code error "found only $count flop outputs in the cell models"
    }
    set handle [open $copy w]
    puts $handle $models
    close $handle
}
