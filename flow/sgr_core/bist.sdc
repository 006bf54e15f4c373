# sgr_core, memory BIST
source flow/sgr_core/func.sdc

# The select rises and falls at full speed as each run starts and ends, so it is left free: its own paths into the
# macros' clock gates, BIST pins and read-return logic are timed beside the paths that each of its states enables
unset_case_analysis $bist_select
