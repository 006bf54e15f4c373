# sgr_core: parasitics of the routed wires, for the repair stage that follows. Extraction drops the router's patches
# from the database in memory, so it runs in a session of its own that writes nothing but the SPEF.
source $::env(FLOW)/setup.tcl
read_db $::env(IN)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)
