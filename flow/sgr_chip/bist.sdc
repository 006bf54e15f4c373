# sgr_chip, memory BIST
# The BIST select is a register inside sgr_core, whose own bist mode holds it high; at this level the mode times as func
source flow/sgr_chip/func.sdc
