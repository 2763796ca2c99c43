asap7-route-3
=============

ASAP7 at 1.0 GHz, RTL of commit cd829e1 and stage scripts of commit f22d36c, which repairs slew and capacitance
at global route with a 10% margin. It continues the build folder of asap7-route-2 from global route on, with 7
threads. Full ``signoff run --record`` in both modes at SS, TT and FF.

.. image:: routed.png
   :width: 600

Result
------

Every check passed. The run failed only because the pending rows for electrical and record had nothing left
under them, and those rows were then removed. The worst slew is now 0.2744 ns against 0.32 ns::

    setup_slack_ns 0.006372   hold_slack_ns 0.003221   clock_latency_ns 0.279 (SS)   clock_skew_ns 0.064
    port_skew_ns 0.033   clock_slew_ps 31.7   drc_violations 0
    synth_cells 49103   placed_cells 53229   cell_area_um2 7114.4   utilisation_pct 67.0   die_area_um2 11187
    power_mw 17.83 (TT, workload)   drop/VDD 0.56914 % (3.98 mV)   drop/VSS 0.43 % (3.01 mV)
    electrical slew/func/SS: 0 pins over; worst sample_buffer/_07622_/A1 0.2744 ns (at most 0.32)

A second ``signoff run`` of the same build with the rows removed ended ``SIGNOFF PASS xpic_asap7: 28 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults``. runs/signoff.csv holds this run's figures. The flow's own report at 6_final read +18.6 ps of setup and +3.2 ps
of hold, with 323.9 ps of insertion and 64.2 ps of skew at SS.

Own checks
----------

``make own_checks KIT=asap7`` on this final database: floorplan and chains, SLVT share, scan shift and the
four-state reset simulation pass. The clock script reads 348.0 ps of insertion and 65.4 ps of skew at SS (limits
350 and 80 ps), 255.2 ps at TT. The LEF abstract passes. The Liberty views fail on the clock-to-output minimum,
37.4, 25.9 and 19.0 ps off at SS, TT and FF (limit 10 ps).
