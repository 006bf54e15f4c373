# sgr_core views for the chip level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)
set folder $::env(VIEWS)
file mkdir $folder
read_db $::env(IN)

# Write the abstract once, with the functional slow corner's session
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner eq "slow_1p08V_125C" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $folder/sgr_core.lef
}

# Read one corner only: with several loaded, every view gets the slow corner's clock-to-output
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
source $platform/setRC.tcl

# Read the mode's constraints without their input drivers, since the model would count the driving cell into
# every arc; the chip's pads drive these pins. The shift view serves only the chip's hold repair in that mode, where
# the scan ports and the inputs sampled on clk have arcs that the functional view lacks.
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
# Read the port budgets without a reference pin. The views don't use them, and OpenSTA can't unset a budget that has
# one, which the arcs below need.
set ::clock_tree_built 0
read_sdc flow/sgr_core/$mode.sdc
set routed [expr {$::env(STAGE) ne "placed"}]
if {$routed} {
    set_propagated_clock [all_clocks]
    # Read sign-off's extraction of this corner. Views on the flow's own extraction, without sign-off's via
    # resistance and max RC, put hl_irq 2.7 ns earlier at the top than flat timing did.
    if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
        error "views.tcl needs SPEF, sign-off's parasitics of $corner for [file tail $::env(IN)]"
    }
}

# Annotate the parasitics. Run it again after every change of a port's load: OpenSTA otherwise times that port's net
# as a bare load, without its wire.
proc annotate {} {
    if {$::routed} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}
annotate

# Leave the forwarded clock and its output budgets to the top. On an output that carries a generated clock the model
# writer gives arcs from that clock's own pin, and the top then takes hl_tx_clk for a register clock pin with no clock.
unset_output_delay [get_ports {hl_tx_valid hl_tx_data*}]
delete_generated_clock [get_clocks clk_hl_tx]
set view [expr {$mode eq "func" ? "sgr_core_$corner" : "sgr_core_${mode}_$corner"}]
set model $folder/$view.lib
write_timing_model -library_name $view -cell_name sgr_core $model

# The model writer gives the pins, their capacitance, the clock latencies and the set of arcs, but not values that
# the top can trust. It ignores the derates, times every input from an ideal edge, and sets its own loads on the ports,
# which drops each port's wire (the hl_rx_clk tree's root also drives hl_tx_clk). Each arc is measured again below,
# against the slew at the pin and, at an output, the load beyond it, and the values replace the writer's.
set slews {0.01 0.2 0.5 1.0 2.0}
set loads {0.0 0.05 0.15 0.4 1.0}

# Bounds of a Liberty group, from the first match of a pattern to its closing brace
proc liberty_group {text pattern {from 0}} {
    if {![regexp -indices -start $from -- $pattern $text match]} {
        error "no $pattern in the timing model"
    }
    set depth 0
    for {set index [lindex $match 0]} {$index < [string length $text]} {incr index} {
        set character [string index $text $index]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}" && [incr depth -1] == 0} {
            return [list [lindex $match 0] $index]
        }
    }
    error "unbalanced group $pattern in the timing model"
}

# List the writer's arcs: pin, related pin, timing type, edges and bounds of each timing group
set channel [open $model]
set text [read $channel]
close $channel
set arcs {}
set capacitance [dict create]
foreach match [regexp -all -indices -inline {pin\("[^"]+"\)} $text] {
    set pin [string range $text [expr {[lindex $match 0] + 5}] [expr {[lindex $match 1] - 2}]]
    lassign [liberty_group $text {pin\(} [lindex $match 0]] pin_start pin_end
    regexp {capacitance : ([0-9.]+);} [string range $text $pin_start $pin_end] -> value
    dict set capacitance $pin $value
    # hl_tx_clk's group is written whole further down
    set from [expr {$pin eq "hl_tx_clk" ? $pin_end : $pin_start}]
    while {[regexp -indices -start $from {timing\(\)} $text found] && [lindex $found 0] < $pin_end} {
        lassign [liberty_group $text {timing\(\)} [lindex $found 0]] start end
        set group [string range $text $start $end]
        regexp {timing_type : (\w+);} $group -> type
        set related ""
        regexp {related_pin : "([^"]+)";} $group -> related
        set edges {}
        foreach edge {rise fall} {
            if {[regexp "${edge}_constraint|cell_$edge" $group]} {
                lappend edges $edge
            }
        }
        lappend arcs [list $pin $related $type $edges $start $end]
        set from $end
    }
}

# Stop on an arc of a kind that the measurement below doesn't cover
set check_pins {}
set output_pins {}
foreach arc $arcs {
    lassign $arc pin related type
    switch -- $type {
        setup_rising - hold_rising { lappend check_pins $pin }
        rising_edge { lappend output_pins $pin }
        min_clock_tree_path - max_clock_tree_path {}
        default { error "views.tcl: no measurement for the $type arc of $pin" }
    }
}
set check_pins [lsort -unique $check_pins]
set output_pins [lsort -unique $output_pins]

# Name each clock's source port, which is the related pin of its arcs
set clock_names {}
set source_of [dict create]
foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    dict set source_of [get_name $clock] $port
    lappend clock_names $port
}
set clock_names [lsort -unique $clock_names]
set clock_ports [get_ports $clock_names]
puts "views: $mode at $corner: [llength $check_pins] inputs with checks, [llength $output_pins] outputs, clocks from $clock_names"

# Load each output with the output pad's input pin, as the chip does. Only hl_tx_clk's load reaches other arcs.
set io_corner [dict get {slow_1p08V_125C slow_1p08V_3p0V_125C typ_1p20V_25C typ_1p2V_3p3V_25C fast_1p32V_m40C fast_1p32V_3p6V_m40C} $corner]
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib
set pad_load [get_property [get_lib_pins */sg13g2_IOPadOut16mA/c2p] capacitance]
set_load $pad_load [all_outputs]
annotate

# Give each input's capacitance as a range, as the kit's cells do. The writer gives the top of it, so the chip's hold
# timing would load the pin's driver more than flat timing does.
set capacitance_range [dict create]
foreach port [all_inputs] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    with_output_to_variable report "report_net -digits 5 {[$net getName]}"
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
        error "views.tcl: no capacitance of $name in report_net"
    }
    dict set capacitance_range $name [list $low $high]
}

# Time each input from an unclocked edge at 0 ns, bounded by 0 ns to every register: a check's negative slack is then
# its margin at the pin. Clock uncertainty is left to the top. The SDC's own exceptions stay, so a reset keeps no
# hold arc, as in the block.
set_clock_uncertainty 0 [all_clocks]
set check_ports [get_ports $check_pins]
foreach clock [all_clocks] {
    unset_input_delay -clock $clock $check_ports
}
set_input_delay 0 $check_ports
foreach pin $check_pins {
    set_max_delay 0 -from [get_ports $pin]
    set_min_delay 0 -from [get_ports $pin]
}

# Measure the setup and hold margins of the inputs, with the derates, over the slews at clock and data pins
set margins [dict create]
foreach clock_slew $slews {
    set_input_transition $clock_slew $clock_ports
    puts "views: checks at $clock_slew ns on the clock pins"
    foreach data_slew $slews {
        set_input_transition $data_slew $check_ports
        foreach pin $check_pins {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    foreach path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
                        set clock [get_property $path endpoint_clock]
                        # Skip unclocked ends (antenna diodes, inputs that case analysis cuts off): they hold no check
                        if {$clock in {"" NULL}} {
                            continue
                        }
                        set key [list $pin [dict get $source_of [get_name $clock]] $delay $edge $clock_slew $data_slew]
                        set margin [expr {-[get_property $path slack]}]
                        if {![dict exists $margins {*}$key] || $margin > [dict get $margins {*}$key]} {
                            dict set margins {*}$key $margin
                        }
                    }
                }
            }
        }
    }
}

# Measure the outputs without derates, since the top derates the view's delay arcs as it does its own cells. The
# extra load sweeps every output but hl_tx_clk, whose load stays the pad's because it sits on the hl_rx_clk tree.
unset_timing_derate
set delays [dict create]
set spread [dict create]
foreach load $loads {
    set_load $load [get_ports $output_pins]
    annotate
    puts "views: outputs at $load pF beyond each pin"
    foreach clock_slew $slews {
        set_input_transition $clock_slew $clock_ports
        foreach arc $arcs {
            lassign $arc pin related type edges
            if {$type ne "rising_edge"} {
                continue
            }
            set clocks {}
            dict for {name port} $source_of {
                if {$port eq $related} {
                    lappend clocks $name
                }
            }
            foreach edge $edges {
                set arrival {}
                foreach delay {max min} {
                    set path [lindex [find_timing_paths -from [get_clocks $clocks] -${edge}_to [get_ports $pin] -path_delay $delay -unconstrained] 0]
                    if {$path ne ""} {
                        lappend arrival [get_property [lindex [get_property $path points] end] arrival]
                    }
                }
                if {![llength $arrival]} {
                    error "views.tcl: no path from $related to a $edge at $pin"
                }
                dict set delays $pin $related $edge $clock_slew $load [list [lindex $arrival 0] [get_property [get_ports $pin] slew_max_$edge]]
                if {[llength $arrival] == 2} {
                    dict lappend spread $pin [expr {[lindex $arrival 0] - [lindex $arrival 1]}]
                }
            }
        }
    }
}

# Measure the paths through the clock muxes to hl_tx_clk with no clock defined, once for each value of test_mode:
# from hl_rx_clk in func and bist, from clk in shift
delete_clock [all_clocks]
set sources {0 hl_rx_clk 1 clk}
set_input_delay 0 [get_ports {hl_rx_clk clk}]
set forwarded [dict create]
foreach load $loads {
    set_load $load [get_ports hl_tx_clk]
    annotate
    puts "views: hl_tx_clk at $load pF beyond the pin"
    dict for {value source} $sources {
        set_case_analysis $value [get_ports test_mode]
        foreach clock_slew $slews {
            set_input_transition $clock_slew [get_ports $source]
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -${edge}_from [get_ports $source] -${edge}_to [get_ports hl_tx_clk] -path_delay max -unconstrained] 0]
                if {$path eq ""} {
                    error "views.tcl: no path from $source to a $edge at hl_tx_clk with test_mode at $value"
                }
                set arrival [get_property [lindex [get_property $path points] end] arrival]
                dict set forwarded $value $edge $clock_slew $load [list $arrival [get_property [get_ports hl_tx_clk] slew_max_$edge]]
            }
        }
    }
}

# Value of a one-dimensional table of the model writer at x, for the log
proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Liberty values of a table, one row for each slew at the related pin
proc rows {matrix} {
    set rows {}
    foreach row $matrix {
        lappend rows "\"[join [lmap value $row {format %.5f $value}] {, }]\""
    }
    join $rows ", "
}

# Tables of one delay arc from {edge slew load {delay transition}}
proc delay_tables {measured edges pin_capacitance} {
    set index [join [lmap load $::loads {format %.5f [expr {$pin_capacitance + $load}]}] {, }]
    set text ""
    foreach edge $edges {
        foreach kind {cell transition} column {0 1} {
            set matrix [lmap clock_slew $::slews {lmap load $::loads {lindex [dict get $measured $edge $clock_slew $load] $column}}]
            set name [expr {$kind eq "cell" ? "cell_$edge" : "${edge}_transition"}]
            append text "        $name\(delay_template\) \{\n          index_2(\"$index\");\n          values([rows $matrix]);\n        \}\n"
        }
    }
    return $text
}

# Check that the measurement found no check that the model writer left out
set expected {}
foreach arc $arcs {
    lassign $arc pin related type
    if {$type in {setup_rising hold_rising}} {
        lappend expected [list $pin $related [expr {$type eq "setup_rising" ? "max" : "min"}]]
    }
}
dict for {pin by_related} $margins {
    dict for {related by_delay} $by_related {
        dict for {delay by_edge} $by_delay {
            if {[list $pin $related $delay] ni $expected} {
                error "views.tcl: $pin has a [expr {$delay eq "max" ? "setup" : "hold"}] check on $related that the model writer left out"
            }
        }
    }
}

# Replace the writer's values in each timing group, from the end of the model back
set replacements {}
foreach arc $arcs {
    lassign $arc pin related type edges start end
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
        continue
    }
    set group [string range $text $start $end]
    set body "timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
    if {$type eq "rising_edge"} {
        set measured [dict get $delays $pin $related]
        append body [delay_tables $measured $edges [dict get $capacitance $pin]]
        foreach edge $edges {
            regexp [string map [list EDGE $edge] {cell_EDGE\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}] $group -> index values
            set total [expr {[dict get $capacitance $pin] + 0.15}]
            set writer [interpolate [split [string map {" " ""} $index] ,] [split $values ,] $total]
            lassign [dict get $measured $edge [lindex $slews 0] 0.15] delay transition
            puts [format "views: %s from %s, %s at %.3f pF: writer %.3f ns, measured %.3f ns (%+.3f), transition %.3f ns" \
                $pin $related $edge $total $writer $delay [expr {$delay - $writer}] $transition]
        }
    } else {
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        foreach edge $edges {
            if {![dict exists $margins $pin $related $delay $edge]} {
                error "views.tcl: no $type path from a $edge at $pin to $related"
            }
            set matrix [lmap clock_slew $slews {lmap data_slew $slews {dict get $margins $pin $related $delay $edge $clock_slew $data_slew}}]
            append body "        ${edge}_constraint(check_template) \{\n          values([rows $matrix]);\n        \}\n"
            regexp [string map [list EDGE $edge] {EDGE_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}] $group -> writer
            set first [lindex $matrix 0 0]
            set middle [lindex $matrix 2 2]
            puts [format "views: %s %s on %s, %s: writer %.3f ns, measured %.3f ns (%+.3f) at %.2f ns slews, %.3f ns at %.2f ns" \
                $pin $type $related $edge $writer $first [expr {$first - $writer}] [lindex $slews 0] $middle [lindex $slews 2]]
        }
    }
    append body "      \}"
    lappend replacements [list $start $end $body]
}
dict for {pin values} $spread {
    set largest [tcl::mathfunc::max {*}$values]
    if {$largest > 0.005} {
        puts [format "views: %s: its shortest path is up to %.3f ns shorter than the longest, which the view carries" $pin $largest]
    }
}

# Add the capacitance ranges after each input's capacitance
foreach match [regexp -all -indices -inline {pin\("[^"]+"\)} $text] {
    set pin [string range $text [expr {[lindex $match 0] + 5}] [expr {[lindex $match 1] - 2}]]
    if {![dict exists $capacitance_range $pin]} {
        continue
    }
    regexp -indices -start [lindex $match 0] {capacitance : [0-9.]+;} $text line
    lassign [dict get $capacitance_range $pin] low high
    set range [format "rise_capacitance_range (%.5f, %.5f);\n      fall_capacitance_range (%.5f, %.5f);" $low $high $low $high]
    lappend replacements [list [lindex $line 0] [lindex $line 1] "[string range $text {*}$line]\n      $range"]
    puts [format "views: %s: capacitance %.5f to %.5f pF, writer %s pF" $pin $low $high [dict get $capacitance $pin]]
}

# Put the measured arcs on hl_tx_clk, each under the test_mode value that it was measured with, so that the top's
# case analysis picks the clock of its mode: hl_rx_clk in func and bist, clk in shift
lassign [liberty_group $text {pin\("hl_tx_clk"\)}] pin_start pin_end
set body "pin(\"hl_tx_clk\") \{\n      direction : output;\n      capacitance : [dict get $capacitance hl_tx_clk];\n"
foreach {value condition} {0 !test_mode 1 test_mode} {
    append body "      timing() \{\n        related_pin : \"[dict get $sources $value]\";\n        timing_sense : positive_unate;\n"
    append body "        timing_type : combinational;\n        when : \"$condition\";\n"
    append body [delay_tables [dict get $forwarded $value] {rise fall} [dict get $capacitance hl_tx_clk]]
    append body "      \}\n"
}
append body "    \}"
lappend replacements [list $pin_start $pin_end $body]
foreach replacement [lsort -integer -decreasing -index 0 $replacements] {
    lassign $replacement start end body
    set text [string replace $text $start $end $body]
}

# Add the templates of the measured tables
set index [join [lmap slew $slews {format %.5f $slew}] {, }]
set templates "  lu_table_template(check_template) \{\n    variable_1 : related_pin_transition;\n"
append templates "    variable_2 : constrained_pin_transition;\n    index_1(\"$index\");\n    index_2(\"$index\");\n  \}\n"
append templates "  lu_table_template(delay_template) \{\n    variable_1 : input_net_transition;\n"
append templates "    variable_2 : total_output_net_capacitance;\n    index_1(\"$index\");\n"
append templates "    index_2(\"[join [lmap load $loads {format %.5f $load}] {, }]\");\n  \}\n"
regexp -indices {\n\s*cell\s*\("sgr_core"\)} $text cell_line
set text "[string range $text 0 [lindex $cell_line 0]]$templates[string range $text [expr {[lindex $cell_line 0] + 1}] end]"
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "views: [llength $arcs] arcs and [dict size $capacitance_range] input capacitances measured in $model"
