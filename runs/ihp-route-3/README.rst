ihp-route-3
===========

IHP SG13G2 at 6.0 ns: the build of ihp-route-2 continued from the ECO stage with the stage scripts of commit
2ce81ea, 7 threads, through ``make signoff KIT=ihp RECORD=--record``: a full ``signoff run`` in both modes at
the slow, typical and fast corners, then the project's own checks. The RTL is the frozen RTL of commit 54697d8.

.. image:: routed.png
   :width: 600

ECO stage
---------

The stage extracted the routed database in a session of its own and read the parasitics scaled as sign-off
scales them (capacitance times 1.12 at the slow corner, 0.88 at the fast one). That read -0.127 ns of setup
(TNS -0.52 ns, 9 endpoints), as sign-off did in ihp-route-2, and two clock buffers of the control branches
with more than 0.21 ns of clock slew at the slow corner. It then:

- sized ``clkbuf_1_0_0_control/second_clk`` and ``clkbuf_1_1_0_control/third_clk`` from sg13g2_buf_8 to
  sg13g2_buf_16;
- resized one cell on the tap-read path of lane 0 (setup repair, rebuffering allowed after a full global
  route) and added 5 hold buffers at the fast corner;
- routed 16 nets again, ending with no router violation, and refilled.

At the scaled extraction afterwards: setup +0.010 ns (slow), hold +0.051 ns (fast), skew 0.309 ns.

Result
------

``SIGNOFF PASS xpic_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record`` (record
is not judged in a run that writes runs/signoff.csv)::

    setup_slack_ns 0.009829 (slow), lanes[0].mac_unit/mac_step[2] to lanes[0].mac_unit/tap_two_i[1]
    hold_slack_ns 0.055848 (fast), phase_in[7] to input_stage/phase[7]
    clock_latency_ns 1.969 (slow)   clock_skew_ns 0.309   port_skew_ns 0.074   clock_slew_ps 118.8
    drc 0 (1,507 s)   lvs pass   antenna pass
    synth_cells 58929   placed_cells 75725   cell_area_um2 1011699   utilisation_pct 68.6
    die 1738.8 x 869.4 um   power_mw 66.09 (typical, workload)   drop/VDD 0.129 % (1.55 mV)
    drop/VSS 0.118 % (1.42 mV)

Own checks
----------

``make own_checks KIT=ihp`` on this final database: floorplan and chains (utilization 61.99% of the core at the
outline, 8 chains of 432 or 433 flops), scan shift through all 8 chains, the four-state reset simulation, and
the clock script: insertion 2,313.8 ps and skew 324.9 ps at the slow corner, 1,459.7 and 208.3 ps typical,
996.3 and 151.9 ps fast (limits 2.7 ns and 0.5 ns). The skew includes the 0.2 ns by which the branch of
``sincos/final_*`` is balanced late on purpose. The Liberty views, late and early, match the block within
1.83, 1.73 and 1.56 ps at the slow, typical and fast corners (limit 60 ps), and the LEF abstract passes.
