# sgr_core stand-in for a trial of the chip's GDS
source $::env(FLOW)/setup.tcl
read_db $::env(IN)

# Fill the row gaps as the routed block will, so that wells, Activ and GatPoly come close to its own
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_def $::env(OUT)
