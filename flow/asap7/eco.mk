# ECO stage and hand-off views: capacitance of each corner against the kit's extraction rules, as sign-off
# scales it, and the clock-pin slew at the typical corner above which a clock buffer is sized up, 5 ps inside
# sign-off's 60 ps
export CAPACITANCE_SCALE_slow = 1
export CAPACITANCE_SCALE_typical = 1
export CAPACITANCE_SCALE_fast = 1
export ECO_CLOCK_SLEW_NS = 0.055
# setup slack (ps) at the flow's extraction below which the ECO stage repairs, and the slack it repairs to:
# sign-off read 4.4 to 6.1 ps below the extraction on the worst paths of asap7-route-6 and asap7-route-7
export ECO_SETUP_MARGIN = 10
