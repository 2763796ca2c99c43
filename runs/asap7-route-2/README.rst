asap7-route-2
=============

ASAP7 at 1.0 GHz, ``make signoff KIT=asap7 THREADS=7`` from an empty build folder, RTL of commit cd829e1 and
stage scripts of commit c3a4a6c: the ECO stage copies the filled database when nothing fails, and the final
stage writes its DEF ahead of the extraction. Full ``signoff run`` in both modes at SS, TT and FF.

.. image:: routed.png
   :width: 600

Result
------

``SIGNOFF FAIL xpic_asap7 (not signed off): 26 passed; failed: electrical, record``. Routing, DRC and LVS pass,
which confirms the cause found in asap7-route-1. Timing passes at every corner and mode::

    setup_slack_ns 0.005391   hold_slack_ns 0.003204   clock_latency_ns 0.279 (SS)   clock_skew_ns 0.062
    synth_cells 49103   placed_cells 53228   cell_area_um2 7113.9   utilisation_pct 67.0   die_area_um2 11187
    power_mw 17.83 (TT, workload)   drop/VDD 0.56914 % (3.98 mV)   drop/VSS 0.43014 % (3.01 mV)

The failures:

- electrical: ``slew/func/SS 20 pins over; worst sample_buffer/entry[6].stored_i[7]$_DFF_P_/SE 0.3285 ns (at most
  0.32)``, the same pins in ``shift``. The repair at global route had no margin. Commit f22d36c repairs slew and
  capacitance there with a 10% margin.
- record: runs/signoff.csv has no row yet.

The clock tree, from the stage's own report at the register clock pins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - 4_cts, as built
     - -129.4
     - -53.4
     - 293.1 / 170.1
     - 100.7 / 57.2
   * - 4_cts, balanced and repaired
     - -21.6
     - +6.4
     - 329.4 / 191.1
     - 49.5 / 31.6
   * - 5_1_grt, repaired
     - +3.9
     - +6.8
     - 340.2 / 198.3
     - 53.9 / 35.0
   * - 6_final, extracted
     - +18.7
     - +3.2
     - 321.7 / 188.1
     - 62.0 / 38.5

The insertion at SS is within 30 ps of the 350 ps limit, so the balancing of the gated branches costs most of
the margin that asap7-route-1 had (267 ps). The drop of 0.57% is within the grid's own budget of 1% (DR-8).

Own checks
----------

``make own_checks KIT=asap7`` on this final database: the floorplan and chain check passes (8 chains of 432 or
433 flops), SLVT is 583 of 53,228 cells (1.1%), the scan shift passes on all 8 chains, and the four-state reset
simulation passes on the RTL and the netlist. scripts/clock_tree.tcl, with the views' extracted parasitics,
reads 345.6 ps of insertion and 63.2 ps of skew at SS, 252.8 and 47.9 ps at TT, 201.1 and 39.5 ps at FF, all
within 350 ps and 80 ps but with 4 ps to spare at SS. The LEF abstract passes. The Liberty views fail: the
clock-to-output minimum is 37.4, 25.8 and 18.9 ps off the block's early timing at SS, TT and FF (limit 10 ps),
since a view holds one table an arc, taken from the late analysis.
