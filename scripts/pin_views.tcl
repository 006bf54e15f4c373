# sgr_chip timed on the block's func view of one corner, as the chip's sign-off times it, for the comparison with flat
# timing pin by pin (scripts/pin_agreement.py). Runs under sta with CORNER (slow or fast) and PINS (the output file).
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(CORNER)]
set io_suffix [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $::env(CORNER)]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$io_suffix.lib
set view [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/flow/sgr_core/views"}]/sgr_core_$corner_name.lib
foreach file [list $view build/signoff/sgr_chip/layout/final.v build/signoff/sgr_chip/parasitics/$corner_name.spef] {
    if {![file exists $file]} {
        error "pin_views: missing $file"
    }
}
read_liberty $view
read_verilog build/signoff/sgr_chip/layout/final.v
link_design sgr_chip
read_spef build/signoff/sgr_chip/parasitics/$corner_name.spef
read_sdc flow/sgr_chip/func.sdc
set_propagated_clock [all_clocks]
source scripts/pin_slacks.tcl
write_pin_slacks $::env(PINS)
