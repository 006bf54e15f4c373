# sgr_core placement
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
read_sdc $::env(SDC)
set_routing_layers -signal Metal2-Metal5

# Global placement, timing and routing driven, with the butterflies fenced below the gap in the bank row
source $::env(FLOW)/sgr_core/guide.tcl
set fence [guide_fence butterflies {1500.0 270.0 2340.0 760.0} {u_fft.u_butterfly0.* u_fft.u_butterfly1.*}]
# With the sample store's 180 um channels, the timing-driven pass's buffering stopped on the transform's spectrum
# select (RSZ-2008, wire step options empty, at its inverter's output). That net stays untouched in global placement;
# repair_design below buffers it like the others.
set spectrum [get_nets u_fft.butterfly_spectrum]
set_dont_touch $spectrum
# Its timing-driven passes keep no buffers: those kept while the cells still spread were dragged apart into chains of
# sg13g2_buf_1, one of which took 2.9 ns from the butterfly's negate register at sign-off (signoff_core_channels)
global_placement -timing_driven -keep_resize_below_overflow 0.0 -routability_driven -density 0.60 -pad_left 1 -pad_right 1
unset_dont_touch $spectrum
guide_remove $fence

# Stitch the scan chains in placement order
source $::env(FLOW)/sgr_core/scan.tcl

# Give every constant input a tie cell of its own beside it, since synthesis left one for the whole block
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}

# Add the spare clusters, which bring their own ties
source $::env(FLOW)/sgr_core/spares.tcl

# Repair slew, capacitance and fanout on the placed nets. Fanout repair strung sg13g2_buf_1 in chains of up to ten
# (the core reset took 1.52 ns at one of them once routed), so its buffers start at sg13g2_buf_2.
estimate_parasitics -placement
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design
unset_dont_use [get_lib_cells sg13g2_buf_1]

# Legalise, with the buffers that repair put over the macros first moved to the edge where their nets are shortest,
# and tie the new buffers to the supplies
source $::env(FLOW)/sgr_core/pull_off.tcl
pull_off
detailed_placement
check_placement
global_connect

write_db $::env(OUT)
