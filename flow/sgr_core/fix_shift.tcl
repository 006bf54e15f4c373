# sgr_core: hold in scan shift on sign-off's parasitics of the repaired core, first of the two sessions of the last
# fixes (fix.tcl is the second). The repair on extracted parasitics times func only, and in run signoff_core_estimates
# it left scan_in[0] to u_capture_fe.word[5]_reg/SCD 0.027 ns short of hold at fast in shift.
source $::env(FLOW)/setup.tcl
source $::env(FLOW)/lib.tcl
read_db $::env(IN)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Where each cell stands before any change, for the second session to find what changed
set handle [open $::env(PLACES) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $handle [list [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]]
}
close $handle

set ::clock_tree_built 1
read_sdc flow/sgr_core/shift.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_corners "shift, extracted"

# A delay cell in front of each endpoint under 0.05 ns of hold at either corner, where setup can take one. The new
# cells stand where their endpoints do and are legalised and routed by fix.tcl.
source $::env(FLOW)/sgr_core/mend_hold.tcl
mend_hold fix_shift_hold 0.05
report_corners "shift, mended (before legalisation)"

write_db $::env(OUT)
