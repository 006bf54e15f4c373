# sgr_chip final database and DEF for streaming
source $::env(FLOW)/setup.tcl
read_db $::env(IN)

# Check the supplies and the routing once more
global_connect
foreach net {VDD VSS IOVDD IOVSS} {
    check_power_grid -net $net
}
check_antennas

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
