# Placed timing in one mode
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement
report_placed $::env(REPORTS)
