asap7-route-1
=============

ASAP7 at 1.0 GHz, the first build through the clock tree, routing, filler and GDS, followed by a full
``signoff run`` in both modes at SS, TT and FF. It was built in a folder of its own from a working tree between
commits e712993 and 248b192 (RTL with the resolve stage, before Han-Carlson and the carry-select lane sum),
with the stage scripts of commit ba90cb7 and 8 threads.

.. image:: routed.png
   :width: 600

Clock tree and timing
---------------------

The tree builder left the gated branches about 70 ps apart at SS. The stage adds delay buffers in front of the
early gates until each branch is within half a buffer delay of the latest one (203 buffers), then reads the SDC
again and repairs setup and hold at both corners (326 hold buffers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - 4_cts, as built
     - -105 / +101
     - -58 / -45
     - 252 / 150
     - 62.8 / 40.8
   * - 4_cts, balanced and repaired
     - +5.0 / +175
     - +10.8 / +8.9
     - 267 / 157
     - 37.6 / 25.9
   * - 5_1_grt, routed
     - -38.9 / +250
     - n/a / -0.9
     - 276 / 164
     - 41.1 / 27.4
   * - 5_1_grt, repaired
     - +0.95 / +255
     - n/a / +9.3
     - 278 / 164
     - 42.4 / 27.4
   * - 6_final, extracted
     - +33.3 / +281
     - +26.1 / +4.7
     - 253 / 151
     - 43.0 / 26.9

Global routing had no overflow (19.7% usage). Detailed routing went 8,333, 935, 657, 21, 2, 2 and 0 violations.
scripts/clock_tree.tcl read 229.8 to 274.9 ps of insertion and 45.2 ps of skew at SS, 28.7 ps at FF.

Sign-off
--------

``SIGNOFF FAIL xpic_asap7 (not signed off): 24 passed; failed: routing, drc, lvs, record``. Timing, clocks,
electrical, power, drop, equivalence, the RTL check and gate simulation passed::

    setup_slack_ns 0.033067 (func, SS)   hold_slack_ns 0.004689 (func, FF)
    clock_latency_ns 0.232   clock_skew_ns 0.043   port_skew_ns 0.016   clock_slew_ps 36
    cell_area_um2 7068.5   utilisation_pct 66.6   power_mw 17.6 (TT, workload)
    drop/VDD 0.41114 % (at most 3), 2.88 mV     drop/VSS 0.36571 % (at most 3), 2.56 mV

The failures, none of which the router reported:

- routing: Corner_Spacing on M2 to M5 (286, 2,419, 297, 3) and Min_Area on M2 to M5 (16,436, 911, 378, 46),
  read from the layout that sign-off writes back from its own DEF of the routed nets.
- drc: M2.S.6 (90), M3.S.6 (764), V1.M2.EN.2 (12,656) and V1.S.3 (2), each marked by sign-off as absent from
  stock blocks.
- drc and lvs, gds/wires: 16 wires of the database are missing from the GDS. They sit within 0.1 um of
  KLayout's 21 warnings "Joining path ... because of short-edged begin or end segments" on M2 during the
  stream-out.
- record: no row in runs/signoff.csv.

Sign-off's routing check, run alone on the databases of each stage, passed on 5_2_drt.odb and 6_1_fill.odb and
failed on 6_2_eco.odb. The ECO stage had found nothing to repair and saved its database after
``extract_parasitics``, which had reordered the routed wires in memory; the final stage then wrote its DEF for
the stream-out after a second extraction. From commit 30d42d8 the ECO stage copies the filled database when
nothing fails, and the final stage writes the DEF ahead of its extraction (run asap7-route-2). The drop of 0.41% is within the grid's own
budget of 1% (design review DR-8).

Own checks on the final database: floorplan and chains pass (after the chain check learned to follow hold
buffers), SLVT 413 of 52,677 cells (0.8%), scan shift passes on all 8 chains, the four-state reset simulation
of the netlist passes, and the clock check passes at SS, TT and FF.
