asap7-route-4
=============

ASAP7 at 1.0 GHz, RTL and stage scripts of commit abaf0b8: the rounding constant of the lane sum folded into
lane 0's first accumulate, rebuffer chains removed after setup repair, and early Liberty views. Built from
synthesis in build/flow/asap7 with 7 threads, through ``make signoff KIT=asap7 RECORD=--record``: a full
``signoff run`` in both modes at SS, TT and FF, then the project's own checks.

.. image:: routed.png
   :width: 600

Result
------

``SIGNOFF PASS xpic_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
(record is not judged in a run that writes runs/signoff.csv)::

    setup_slack_ns 0.036458 (SS)   hold_slack_ns 0.00508 (FF)   clock_latency_ns 0.252 (SS)
    clock_skew_ns 0.051   port_skew_ns 0.014   clock_slew_ps 31.8   drc_violations 0 (335 s)
    synth_cells 49064   placed_cells 52799   cell_area_um2 7071.8   utilisation_pct 66.8
    die 149.04 x 74.52 um   power_mw 17.69 (TT, workload)   drop/VDD 0.342 % (2.39 mV)   drop/VSS 0.376 % (2.63 mV)

The flow's own extraction at the ECO stage read +36.5 ps of setup and +5.1 ps of hold, so the stage changed
nothing. Setup through the flow at SS: 4_cts repaired +1.6 ps, 5_1_grt repaired +5.1 ps, extracted +36.5 ps.

Own checks
----------

``make own_checks KIT=asap7`` on this final database passes in full:

- floorplan and chains (utilization 62.34% of the core at the outline, 8 chains of 432 or 433 flops);
- SLVT share 0.9% (488 of 52,799 cells);
- scan shift through all 8 chains and the four-state reset simulation;
- clock insertion and skew at the register pins: 307.7 ps and 53.3 ps at SS, 225.4 and 40.1 ps at TT, 181.2
  and 35.1 ps at FF (limits 350 and 80 ps);
- Liberty views, late and early, at SS, TT and FF: worst difference 1.76, 1.65 and 1.59 ps (limit 10 ps);
- the LEF abstract.

The ECO stage changed after this run (commits 8b5b0a1 and 2ce81ea); asap7-route-5 reruns it and the stages
after it on this database.
