# Flow procedures

# Macros of one unit, ordered by their wrapper's index
proc sorted_macros {unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no macro found under $unit"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The ports that a side's signal pads serve, in the pads' order
proc ports_of_pads {pads} {
    set ports {}
    foreach pad $pads {
        if {[regexp {^u_pad_(\w+)_(\d+)$} $pad -> bus bit] && [llength [get_ports -quiet "$bus\[$bit\]"]]} {
            lappend ports [get_ports "$bus\[$bit\]"]
        } elseif {[llength [get_ports -quiet [string range $pad 6 end]]]} {
            lappend ports [get_ports [string range $pad 6 end]]
        }
    }
    return $ports
}

# Round a coordinate down onto the site grid
proc on_site_grid {x} {
    set core [[ord::get_db_block] getCoreArea]
    set origin [$core xMin]
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$site getWidth]
    set dbu [ord::microns_to_dbu $x]
    return [ord::dbu_to_microns [expr {$origin + (($dbu - $origin) / $step) * $step}]]
}

proc microns_to_dbu {box} {
    lmap value $box {ord::microns_to_dbu $value}
}

# Remove the rows inside a box, keeping what lies beside it
proc cut_rows_in {box} {
    set block [ord::get_db_block]
    lassign [microns_to_dbu $box] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0 || [$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set left [$bounds xMin]
        set right [$bounds xMax]
        set y [$bounds yMin]
        odb::dbRow_destroy $row
        if {$left < $x0} {
            odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL [expr {($x0 - $left) / $width}] $width
        }
        if {$right > $x1} {
            set start [expr {$left + (($x1 - $left + $width - 1) / $width) * $width}]
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL [expr {($right - $start) / $width}] $width
        }
    }
}

# Stage summary: utilisation, worst slack, and the design's size
proc report_stage {stage} {
    puts "== $stage"
    report_design_area
    puts "instances [llength [[ord::get_db_block] getInsts]]"
}

# Placed timing at the slow corner: summary, worst paths and their units
proc report_placed {folder} {
    file mkdir $folder
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_design_area
    set table [open $folder/worst_paths.csv w]
    puts $table "slack_ns,start,end,unit"
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        set unit [lindex [split $end ./] 0]
        puts $table [format "%.3f,%s,%s,%s" [get_property $path slack] $start $end $unit]
    }
    close $table
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $folder/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack > $folder/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}

# Slack at both corners, for the run records
proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts [format "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $stage $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}]]
    }
    report_design_area
}
