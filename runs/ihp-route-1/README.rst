ihp-route-1
===========

IHP SG13G2 at 6.0 ns, the first build through the clock tree, routing, antenna repair, filler and GDS, with a
full ``signoff run`` in both modes at the slow, typical and fast corners. It was built in a folder of its own
with 7 and 8 threads, from synthesis of the RTL of commit cd829e1, and finished with the ECO and final stages of
commit c3a4a6c.

.. image:: routed.png
   :width: 600

Result
------

``SIGNOFF FAIL xpic_ihp (not signed off): 27 passed; failed: slack, record``. Routing, antenna, DRC (1,630 s),
LVS, equivalence, the RTL check, gate simulation, clocks, electrical and drop pass::

    setup/func/slow_1p08V_125C -0.524 ns (at least 0), lanes[0].mac_unit/acc_sum_r[3]$_DFF_P_/Q to
      combiner/fir_output[5]$_DFF_P_/D; 41 of 6936 endpoints miss, by 10.72 ns in all
    hold_slack_ns 0.0211 (fast)   clock_latency_ns 2.237 (slow)   clock_skew_ns 0.374   clock_slew_ps 133
    synth_cells 59114   placed_cells 77004   cell_area_um2 1026923   utilisation_pct 69.4
    power_mw 69.45 (typical, workload)   drop/VDD 0.13175 % (1.58 mV)   drop/VSS 0.132 % (1.58 mV)

Insertion and skew at the register pins were 2.309 ns and 0.389 ns at the slow corner and 1.021 ns and 0.187 ns
at the fast one (limits 2.7 ns and 0.5 ns). The tree builder gave 2.601 ns with root buffers every 100 um and
2.709 ns after balancing, so the buffer distance is 200 um.

Setup through the flow, slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
   * - 4_cts, repaired
     - -0.309
     - -3.8
   * - 5_1_grt, routed
     - -0.918
     - -162.7
   * - 5_1_grt, repaired
     - -0.799
     - -40.3
   * - 6_2_eco, extracted
     - -0.407
     - -6.9
   * - sign-off
     - -0.524
     - -10.7

Every failing endpoint is a lane-sum output of the combiner (cycle 10), whose compressor and adder join the
accumulators of both lanes across the block. The ECO stage's repair stopped with RSZ-0074 (no global route for
a net of the routed database) and left the database unrepaired. The setup miss is the reason the RTL is not
frozen: cycle 10 needs a shorter path or a floorplan that keeps the two lanes and the combiner together.

Own checks
----------

``make own_checks KIT=ihp`` on this final database passes in full: the floorplan and chain check (8 chains of 432
or 433 flops), the scan shift through all 8 chains, the four-state reset simulation of the RTL and the netlist,
the clock script (insertion 2,473 ps and skew 392 ps at the slow corner, 1,554 and 266 ps typical, 1,056 and
207 ps fast), the LEF abstract, and the Liberty views at the three corners (worst difference 1.8 ps against
60 ps). The SLVT share does not apply.
