# sgr_core detailed route
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fill the row gaps with decap, and what is left with plain fill cells, before detailed routing: the router then
# keeps clear of their Metal1, which it does not for decap added after routing
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route; antenna repair follows in a session of its own
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

check_placement

write_db $::env(OUT)
