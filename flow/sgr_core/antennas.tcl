# sgr_core antenna repair after routing
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair antennas with diodes and route again until none is left. The diodes need free sites, so the fillers make
# room for each round and fill the rows again after it. Nets within 10% of the limit are repaired too: each round's
# reroute moves wires, and in run release_v1_2 each session needed a second and third round for one or four nets.
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
check_placement

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
