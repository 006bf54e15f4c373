# sgr_core, memory BIST
source flow/sgr_core/func.sdc

# BIST runs with the select high, so the controller's paths through the macros' BIST pins are timed
set_case_analysis 1 $bist_select
