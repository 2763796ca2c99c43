# ECO stage and hand-off views: capacitance of each corner against the kit's extraction rules, as sign-off
# scales it (the rules are nominal; slow and fast scale capacitance by the spread of the kit's other rule sets),
# and the clock-pin slew at the typical corner above which a clock buffer is sized up, 10 ps inside
# sign-off's 150 ps
export CAPACITANCE_SCALE_slow = 1.12
export CAPACITANCE_SCALE_typical = 1
export CAPACITANCE_SCALE_fast = 0.88
export ECO_CLOCK_SLEW_NS = 0.14
# setup slack (ns) at the flow's extraction below which the ECO stage repairs: the extraction read +0.027 ns
# and sign-off +0.0267 ns on ihp-route-6, so none is added (a repair itself keeps SETUP_SLACK_MARGIN)
export ECO_SETUP_MARGIN = 0
