# ECO stage and hand-off views: capacitance of each corner against the kit's extraction rules, as sign-off
# scales it (the rules are nominal; slow and fast scale capacitance by the spread of the kit's other rule sets),
# and the longest clock wire left unbuffered: ihp-route-2 had a 1,100 um leaf wire in the control branch,
# 159 ps of clock slew at the typical corner against 150 ps
export CAPACITANCE_SCALE_slow = 1.12
export CAPACITANCE_SCALE_typical = 1
export CAPACITANCE_SCALE_fast = 0.88
export ECO_CLOCK_MAX_WIRE_UM = 400
