# sgr_chip routing
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)

# Global route on Metal2 to Metal5, the rails keeping Metal1
set_routing_layers -signal Metal2-Metal5
global_route -verbose
repair_antennas -iterations 3
check_placement
write_db $::env(GLOBAL)

# Detailed route
set_thread_count $::env(THREADS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# Add diodes where the routed topology still breaks the ratio, and route those nets again, until the check is clean.
# The router can join a new diode only through a higher metal, so one round did not always serve: on the top's hold
# cell on fe_i[1] the Metal2 piece read 1540 against 200 after one round (run signoff_chip_pull_off), and a trial on
# that database took four rounds, one diode each.
set round 0
while {[check_antennas -report_file $::env(REPORTS)/antenna.rpt] > 0} {
    if {[incr round] > 6} {
        error "antenna violations remain after 6 rounds of repair, see $::env(REPORTS)/antenna.rpt"
    }
    repair_antennas -ratio_margin 20
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
}
puts "antenna repair rounds after detailed routing: $round"

# Fill the rows, so that the wells run on between the diodes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_stage route
write_db $::env(OUT)
