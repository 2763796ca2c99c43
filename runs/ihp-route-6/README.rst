ihp-route-6
===========

IHP SG13G2 at 6.0 ns, TAPS = 6, on the frozen outline (die 1,262.520 x 631.260 um): the rebuild of ihp-route-5
with the split clock nets named apart from their buffers and setup repair aiming 0.1 ns above zero at every
stage. RTL of commit bc26677, 7 threads, ``make signoff KIT=ihp RECORD=--record``: a full ``signoff run`` in
both modes at the slow, typical and fast corners, then the project's own checks. The build was later continued
from the ECO stage with the final ECO script (commit 3a9c170), whose new slew check found nothing to change
there: sign-off then gave the same figures, all 82 of them but the simulation time.

.. image:: units.png
   :width: 600

Result
------

``SIGNOFF PASS xpic_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record``::

    setup_slack_ns 0.026686 (slow), sincos/cosine[9] to combiner/rotated_sum[18]
    hold_slack_ns 0.049535 (fast)
    clock_latency_ns 1.630 (slow)   clock_skew_ns 0.163   port_skew_ns 0.078   clock_slew_ps 90.0
    drc 0   lvs pass   antenna pass
    synth_cells 31271   placed_cells 31709   cell_area_um2 499838   utilisation_pct 65.4
    power_mw 34.63 (typical, workload)   ir_drop 0.129 % (1.55 mV)

The project's own checks pass: floorplan and chains (62.00% of the core at the frozen outline, 8 chains of 308
or 309 flops), scan shift through all 8 chains, the four-state reset simulation, the clock script (insertion
1,801 ps and skew 171 ps at the slow corner, 1,141 and 112 ps typical, 782 and 85 ps fast, against 2.7 ns and
0.5 ns), the LEF abstract, the Liberty views (within 1.28 ps of the block at every corner), the hand-off SDC
of both modes at every corner (within 0.002 ps of the block's constraints on all 324 port slacks), and the
array check (2 instances stacked at a pitch of 642.600 um).

No useful skew is used. The clock tree adds 941 cells, the repairs 2,945, and 56 hold buffers were needed
(at global route: 53 on functional data inputs, 3 on scan inputs).

Correlation
-----------

==================================  =============  ===========
Stage                               WNS (ns)       TNS (ns)
==================================  =============  ===========
placement (3_place)                 -0.010         -0.010
clock tree, repaired (4_cts)        +0.092         0
global route, repaired (5_1_grt)    +0.097         0
flow extraction (6_2_eco)           +0.027         0
sign-off                            +0.027         0
==================================  =============  ===========

Global route reads 70 ps (1.2% of the period) above sign-off, the flow's extraction equals it. The ECO stage
found no violation, no slew or capacitance over the limits and no clock pin over 0.14 ns of slew at the
typical corner, and kept the filled database.

Burn-down from ihp-route-4
--------------------------

=====================  =========================  =========================  =========================
Class                  ihp-route-4                ihp-route-5                ihp-route-6
=====================  =========================  =========================  =========================
setup (slow)           +0.068 ns                  -0.006 ns                  +0.027 ns
hold (fast)            +0.052 ns                  +0.048 ns                  +0.050 ns
fanout                 2 clock pins at 16 of 8    0                          0
netlist names          clean                      split buffer and net alike clean
DRC, LVS, antenna      clean                      clean                      clean
=====================  =========================  =========================  =========================
