# Placement guide for the butterflies of the transform, used by global placement only.
#
# The placer's wire model does not see the row of banks 2 and 3: a net from above the row to below it counts its
# straight span, while its wire must pass the gap between the banks. On the first routed core the second
# butterfly's multiplier lay half in the control band and half in the transform channel, and its paths crossed the
# row twice, through the gap 600 um to the west: setup -1.929 ns at slow, 35 endpoints, and 115 slew misses, most
# of them on these nets (run signoff_core_whole). Synthesis is flat, so only registers keep their unit's name; each
# butterfly's group is its registers and the gates of their input cones, up to the next register or macro. The
# groups go into one fence in the transform channel below the gap, for global placement. The fence is removed
# before legalisation, so that clock, repair and hold buffers may stand anywhere.

set guide_block [ord::get_db_block]

proc guide_is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master isBlock]}
}

# A unit's registers and the gates of their input cones
proc guide_members {pattern} {
    global guide_block
    set members [dict create]
    set nets {}
    foreach inst [$guide_block getInsts] {
        if {[string match $pattern [$inst getName]] && [guide_is_register $inst]} {
            dict set members [$inst getName] $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    if {![dict size $members]} {
        error "guide: no register matches $pattern"
    }
    set visited [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal] || [guide_is_register $driver] || [dict exists $members [$driver getName]]} {
                continue
            }
            dict set members [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $members]
}

# Fence: the transform channel from the gap between banks 2 and 3 eastward, between the halos of the two bank rows
proc guide_fence {name box patterns} {
    global guide_block
    set region [odb::dbRegion_create $guide_block $name]
    $region setRegionType EXCLUSIVE
    lassign [microns_to_dbu $box] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    foreach pattern $patterns {
        foreach inst [guide_members $pattern] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                incr count
            }
        }
    }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "guide %s: %d cells, %.0f um2, %.0f%% of the fence" $name $count [expr {$area / 1e6}] \
        [expr {100.0 * $area / $box_area}]]
    return $region
}

proc guide_remove {region} {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
