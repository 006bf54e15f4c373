# sgr_core, constraints for placement and repair
source flow/sgr_core/func.sdc

# Free scan_en and the BIST select, so that their nets are repaired and the shift and BIST paths are timed with the
# functional ones; the sign-off modes hold them by case analysis. test_mode stays low, since with it free the muxes
# would put clk on the link and front-end trees beside their own clocks, and the timer would pair those with every
# functional clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
unset_case_analysis $bist_select
