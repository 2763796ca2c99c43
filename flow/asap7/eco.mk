# ECO stage and hand-off views: capacitance of each corner against the kit's extraction rules, as sign-off
# scales it, and the longest clock wire left unbuffered (above the die's half perimeter of 224 um: none)
export CAPACITANCE_SCALE_slow = 1
export CAPACITANCE_SCALE_typical = 1
export CAPACITANCE_SCALE_fast = 1
export ECO_CLOCK_MAX_WIRE_UM = 250
