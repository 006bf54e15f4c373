# Cells by unit from Yosys's statistics
package require json

lassign $argv stat_file top
set channel [open $stat_file]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

# Count a module's cells with its submodules', less buffers and ties
proc count {name} {
    global modules
    set cells 0
    dict for {type number} [dict get $modules $name num_cells_by_type] {
        if {[dict exists $modules \\$type]} {
            incr cells [expr {$number * [count \\$type]}]
        } elseif {[dict exists $modules $type]} {
            incr cells [expr {$number * [count $type]}]
        } elseif {![regexp {^sg13g2_(buf|tie)} $type]} {
            incr cells $number
        }
    }
    return $cells
}

# List the units, with the top's own cells under its name
puts "unit,cells"
set own 0
dict for {type number} [dict get $modules \\$top num_cells_by_type] {
    set name [expr {[dict exists $modules \\$type] ? "\\$type" : $type}]
    if {[dict exists $modules $name]} {
        regsub {^\$paramod\\(\w+)\\.*} $type {\1} unit
        puts "$unit,[expr {$number * [count $name]}]"
    } elseif {![regexp {^sg13g2_(buf|tie)} $type]} {
        incr own $number
    }
}
puts "$top,$own"
puts "total,[count \\$top]"
