# sgr_chip, memory BIST
# The BIST select is a register inside sgr_core, whose own bist mode and flat timing leave it free; the block's views
# carry no path through it, so at this level the mode times as func
source flow/sgr_chip/func.sdc
