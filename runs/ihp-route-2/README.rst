ihp-route-2
===========

IHP SG13G2 at 6.0 ns, RTL and stage scripts of commit abaf0b8: the rounding constant of the lane sum folded
into lane 0's first accumulate, each clock gate placed beside its branch buffer, rebuffer chains removed after
setup repair, the CORDIC's last stage clocked 0.2 ns late (useful skew) and a 0.1 ns setup margin at the tree.
Built from synthesis in build/flow/ihp with 7 threads, through ``make signoff KIT=ihp RECORD=--record``.

.. image:: routed.png
   :width: 600

Result
------

``SIGNOFF FAIL xpic_ihp (not signed off): 26 passed; failed: clocks, record; open: slack``::

    setup/func/slow_1p08V_125C -0.12658 ns, lanes[0].mac_unit/mac_step[2] to lanes[0].mac_unit/tap_two_i[1];
      9 of 6936 endpoints miss, by 0.5235 ns in all
    slew/func/typ_1p20V_25C 159.07 ps (at most 150), control/constellation[2]/CLK; 2 of 3461 pins over
    hold_slack_ns 0.04313 (fast)   clock_latency_ns 1.969 (slow)   clock_skew_ns 0.311   drc 0 (1,413 s)
    synth_cells 58929   placed_cells 75720   cell_area_um2 1011572   utilisation_pct 68.6
    die 1738.8 x 869.4 um   power_mw 66.09 (typical, workload)   drop/VDD 0.129 %   drop/VSS 0.118 %

The lane-sum path of ihp-route-1 and the CORDIC no longer bind. Setup at the slow corner through the flow:
4_cts repaired +0.079 ns, 5_1_grt repaired -0.393 ns, and +0.078 ns at the ECO stage's nominal extraction, so
the stage changed nothing. Sign-off scales the kit's nominal extraction by 1.12 at the slow corner, and read
-0.127 ns on the tap read of lane 0: the step counter's select fans out across the tap bank, an o21ai_1 drives
a long wire to the MAC unit's rounder, and the launching control branch arrived 0.29 ns after the capturing
operand branch.

The clock slew miss is one leaf net of the control branch: a buf_8 at x = 597 um drives six registers at
x = 213 to 248 um and one at x = 1,326 um.

The record item failed because the pending row for record had nothing under it (this run wrote its figures).

The ECO stage was then changed (commits 8b5b0a1 and 2ce81ea): it reads its extraction scaled per corner as
sign-off does (which reproduces -0.127 ns and TNS -0.52 ns on this database), repairs with rebuffering after a
full global route, and sizes up the clock buffers behind registers with too much clock slew. A first version
buffered every clock net over 400 um with repair_clock_nets; that moved register arrivals by up to 0.8 ns (skew
1.09 ns, hold -0.6 ns at the slow corner), and the database was dropped before sign-off.

Own checks
----------

``make own_checks KIT=ihp`` on this final database passes in full: floorplan and chains, scan shift, four-state
reset, the clock script (insertion 2,314 ps and skew 326 ps at the slow corner, 1,460 and 209 ps typical, 997
and 152 ps fast; limits 2.7 ns and 0.5 ns), the Liberty views at the three corners (worst difference 1.8 ps
against 60 ps) and the LEF abstract.
