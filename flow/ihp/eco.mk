# ECO stage and hand-off views: capacitance of each corner against the kit's extraction rules, as sign-off
# scales it (the rules are nominal; slow and fast scale capacitance by the spread of the kit's other rule sets),
# and the clock slew at the slow corner above which a clock buffer is sized up. Sign-off judges clock slew at
# the typical corner (at most 150 ps); in ihp-route-2 the worst register read 0.159 ns there and 0.237 ns at
# the slow corner, so 0.21 ns at the slow corner stands for about 0.14 ns at the typical one.
export CAPACITANCE_SCALE_slow = 1.12
export CAPACITANCE_SCALE_typical = 1
export CAPACITANCE_SCALE_fast = 0.88
export ECO_CLOCK_SLEW_NS = 0.21
