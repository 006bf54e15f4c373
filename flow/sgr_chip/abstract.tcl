# sgr_core abstract with antenna figures
source $::env(FLOW)/setup.tcl
read_db $::env(IN)

# Gate and diffusion areas of every cell pin, from the kit's LEF files
set areas [dict create]
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                  $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef] {
    set channel [open $lef]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
            if {![dict exists $areas $macro/$pin/$kind]} {
                dict set areas $macro/$pin/$kind 0.0
            }
            dict set areas $macro/$pin/$kind [expr {[dict get $areas $macro/$pin/$kind] + $area}]
        }
    }
    close $channel
}

# The abstract shows no gate inside the block, so give each input pin the gate area of the cells that it feeds,
# and each output pin the diffusion area of its driver, for the top's antenna check
set figures [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [set net [$bterm getNet]] eq "NULL"} {
        continue
    }
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
    set total 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set key [[$mterm getMaster] getName]/[$mterm getName]/$kind
        if {($kind eq "GATE") == [$iterm isInputSignal] && [dict exists $areas $key]} {
            set total [expr {$total + [dict get $areas $key]}]
        }
    }
    if {$total > 0.0} {
        dict set figures [$bterm getName] [format "    ANTENNA%sAREA %.4f ;" $kind $total]
    }
}

# Copy the abstract with the figures under each pin's USE line
set channel [open $::env(VIEW)]
set lines [split [read $channel] \n]
close $channel
set output [open $::env(OUT) w]
set pin ""
foreach line $lines {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*USE\s+SIGNAL} $line] && [dict exists $figures $pin]} {
        puts $output [dict get $figures $pin]
    }
}
close $output
puts "antenna figures on [dict size $figures] pins of [llength [[ord::get_db_block] getBTerms]]"
