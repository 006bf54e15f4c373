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

# Add diodes where the routed topology still breaks the ratio, and route those nets again
repair_antennas -iterations 3
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Fill the rows, so that the wells run on between the diodes
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

report_stage route
write_db $::env(OUT)
