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
set ::clock_tree_built [expr {$::env(STAGE) ne "placed"}]
read_sdc flow/sgr_core/$mode.sdc
if {$::env(STAGE) eq "placed"} {
    estimate_parasitics -placement
} else {
    set_propagated_clock [all_clocks]
    # Read sign-off's extraction of this corner. Views on the flow's own extraction, without sign-off's via
    # resistance and max RC, put hl_irq 2.7 ns earlier at the top than flat timing did.
    if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
        error "views.tcl needs SPEF, sign-off's parasitics of $corner for [file tail $::env(IN)]"
    }
    read_spef $::env(SPEF)
}

# Leave the forwarded clock and its output budgets to the top. On an output that carries a generated clock the model
# writer gives arcs from that clock's own pin, and the top then takes hl_tx_clk for a register clock pin with no clock.
unset_output_delay [get_ports {hl_tx_valid hl_tx_data*}]
delete_generated_clock [get_clocks clk_hl_tx]
set view [expr {$mode eq "func" ? "sgr_core_$corner" : "sgr_core_${mode}_$corner"}]
set model $folder/$view.lib
write_timing_model -library_name $view -cell_name sgr_core $model

# Write the paths through the clock muxes to hl_tx_clk with no clock defined, so that they come out as combinational
# arcs, once for each value of test_mode
delete_clock [all_clocks]
foreach value {0 1} {
    set_case_analysis $value [get_ports test_mode]
    write_timing_model -library_name forwarded_$value -cell_name sgr_core $folder/forwarded_$value.lib
}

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

# Put those arcs on hl_tx_clk in the view, each under the test_mode value that it was written with, so that the top's
# case analysis picks the clock of its mode: hl_rx_clk in func and bist, clk in shift
set channel [open $model]
set text [read $channel]
close $channel
lassign [liberty_group $text {pin\("hl_tx_clk"\)}] pin_start pin_end
regexp {capacitance : [0-9.]+;} [string range $text $pin_start $pin_end] capacitance
set pin "pin(\"hl_tx_clk\") \{\n      direction : output;\n      $capacitance\n"
set templates ""
foreach value {0 1} condition {!test_mode test_mode} source {hl_rx_clk clk} {
    set channel [open $folder/forwarded_$value.lib]
    set arcs [read $channel]
    close $channel
    file delete $folder/forwarded_$value.lib
    lassign [liberty_group $arcs {pin\("hl_tx_clk"\)}] start end
    lassign [liberty_group $arcs {timing\(\)} $start] arc_start arc_end
    set arc [string range $arcs $arc_start $arc_end]
    if {![string match "*related_pin : \"$source\";*timing_type : combinational;*" $arc]} {
        error "no combinational arc from $source to hl_tx_clk with test_mode at $value"
    }
    foreach name [lsort -unique [regexp -all -inline {template_\d+} $arc]] {
        lassign [liberty_group $arcs "lu_table_template\\($name\\)"] template_start template_end
        append templates "  [string map [list $name forwarded_${value}_$name] [string range $arcs $template_start $template_end]]\n"
    }
    set arc [string map [list "timing_type : combinational;" "timing_type : combinational;\n        when : \"$condition\";"] $arc]
    append pin "      [regsub -all {template_(\d+)} $arc "forwarded_${value}_template_\\1"]\n"
}
append pin "    \}"
set text [string replace $text $pin_start $pin_end $pin]
regexp -indices {\n\s*cell\s*\("sgr_core"\)} $text cell_line
set text "[string range $text 0 [lindex $cell_line 0]]$templates[string range $text [expr {[lindex $cell_line 0] + 1}] end]"
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "hl_tx_clk: combinational arcs from hl_rx_clk (test_mode 0) and clk (test_mode 1) in $model"
