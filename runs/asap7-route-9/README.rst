asap7-route-9
=============

ASAP7 at 1.0 GHz, TAPS = 12, on the frozen outline (die 149.040 x 74.520 um): the whole flow from synthesis
in a clean checkout of commit 8bbf65a, 7 threads, ``make signoff KIT=asap7 RECORD=--record``. The ECO stage
repairs setup to ``ECO_SETUP_MARGIN`` (10 ps) above zero at its own extraction. The project's own checks ran
in that checkout; ``signoff run signoff/xpic_asap7.toml --record`` was then run once more on the same database
from the project's checkout, whose lock check the other checkout's location did not allow (it reported the
lock check not applicable and the pending row for asap7-route-7 with nothing under it).

.. image:: units.png
   :width: 600

Result
------

``SIGNOFF PASS xpic_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
record``::

    setup_slack_ns 0.003954 (func, SS), instance_id to tap-bank clock gate enables
    hold_slack_ns 0.005385 (func, FF)
    clock_latency_ns 0.258 (SS)   clock_skew_ns 0.0426   port_skew_ns 0.0139   clock_slew_ps 33.4
    drc 0   lvs pass   router_violations 0 (sign-off)
    synth_cells 49064   placed_cells 45353   cell_area_um2 6698.3   utilisation_pct 63.3
    power_mw 17.72 (typical, workload)   ir_drop 0.45 % (3.15 mV)

The project's own checks pass: floorplan and chains (62.34% of the core at the frozen outline, 8 chains of
432 or 433 flops), SLVT share (537 of 45,353 cells, 1.2%), scan shift through all 8 chains, the four-state
reset simulation, the clock script (insertion 307.7 ps and skew 44.3 ps at SS, 226.4 and 36.1 ps at TT, 181.3
and 31.3 ps at FF, against 350 ps and 80 ps), the LEF abstract, the Liberty views (within 6.46 ps of the block
at every corner, worst on ``scan_out[3]`` at the late output arc, against 10 ps), the hand-off SDC of both modes
at every corner (within 0.001 ps on every port), and the array check (8 instances at a pitch of 77.760 um).

Repeatability
-------------

Up to the ECO stage every stage figure equals asap7-route-6's, which ran in the project's checkout from
commit 9650256 with the same stage scripts: 3_place at 6,501 um2, 4_cts at -51.3 ps of hold before repair, 5_1_grt
at +2.578 ps of setup. The ECO stage repeated the repair of asap7-route-8 exactly.

ECO stage
---------

At its extraction the stage read -10.3 ps of setup at SS and 82 slew or capacitance violations summed over
the corners. ``repair_design`` inserted 7 buffers, and setup repair to the 10 ps margin resized 8 cells (7 to
a faster threshold voltage), but left -2.6 ps at the extracted parasitics, short of the margin, since
rebuffering the AND5 in ``control`` that feeds the tap-bank clock gate enables failed (RSZ-0075). No hold buffer was needed. Detailed
route stopped on a pin without access point (DRT-1231, the scan input of
``lanes[1].mac_unit/operand_sample_i[5]``), and the stage routed every signal net again from the guides: 68
iterations in all, ending with 368 router violations, 360 of them metal spacing, which sign-off's DRC of the
GDS and its routing check do not find. The stage's extraction then read +7.7 ps of setup and +5.3 ps of hold:
the full reroute, not the repair, gave the last 10 ps, so the closure of this path rests on the routing's
outcome rather than on the repair.

Correlation
-----------

.. include:: correlation.rst

Placement and global route read within 4 ps of sign-off (0.4% of the period). The flow's extraction before the
ECO read 4.4 ps above sign-off's figure for the unrepaired database (asap7-route-6: -10.3 against -14.7 ps),
and after it 3.7 ps above (+7.7 against +3.95 ps), which the 10 ps margin covers.

Burn-down from asap7-route-6
----------------------------

=================================  ==============  ==============  ==============
Class                              asap7-route-6   asap7-route-7   asap7-route-9
=================================  ==============  ==============  ==============
setup at sign-off, SS              -14.7 ps        -4.1 ps         +3.95 ps
hold at sign-off, FF               +6.3 ps         +5.4 ps         +5.4 ps
pins over the slew limit, SS       51              0               0
DRC of the GDS, LVS (sign-off)     clean           clean           clean
router violations after the ECO    (no ECO)        368             368
clock skew, clock slew (sign-off)  41.6, 32.1 ps   42.6, 33.4 ps   42.6, 33.4 ps
placed cells, cell area            45,346, 6,696   45,353, 6,698   45,353, 6,698
=================================  ==============  ==============  ==============

Open: the setup margin is 3.95 ps, on a port path from a static strap. The router's own count of 368
spacing markers after the full reroute remains; sign-off's checks of the GDS pass.
