ihp-route-7, ihp-route-8 and ihp-route-9
========================================

Three repeats of ihp-route-6 (IHP SG13G2 at 6.0 ns, TAPS = 6, frozen outline), each ending SIGNOFF PASS with
the figures of ihp-route-6: runs/signoff.csv was rewritten by each and did not change. The unit picture and
the correlation table of ihp-route-6 stand for all three.

- ihp-route-7: ihp-route-6 continued from the ECO stage with the ECO script of commit 4674dfe (setup repaired
  below ``ECO_SETUP_MARGIN``, 0 on IHP), 7 threads, in the project's checkout. The stage's extraction read
  +0.027 ns of setup, +0.059 ns of hold and no slew, capacitance or clock slew over the limits, and kept the
  filled database. ``SIGNOFF PASS xpic_ihp: 28 passed``; the own checks pass.
- ihp-route-8: the whole flow from synthesis in a clean checkout of commit 8bbf65a, 7 threads, ``make signoff
  KIT=ihp RECORD=--record``. Every figure equals ihp-route-6's, so a clean checkout repeats the recorded build.
  ``SIGNOFF PASS xpic_ihp: 27 passed``, with the lock check not applicable from that checkout's location; the
  own checks pass.
- ihp-route-9: ihp-route-6 continued from the ECO stage with the ECO script of commit 8bbf65a, in the project's
  checkout. ``SIGNOFF PASS xpic_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults,
  record``; the own checks pass (floorplan and chains, scan shift, four-state reset, clock at three corners,
  views with the Liberty and hand-off SDC checks, and the array check). This is the signed-off IHP run of the
  README and the integration notes.

::

    setup_slack_ns 0.026686 (slow), sincos/cosine[9] to combiner/rotated_sum[18]
    hold_slack_ns 0.049535 (fast)
    clock_skew_ns 0.163   clock_slew_ps 90.0   ir_drop 0.129 %   power_mw 34.63
    placed_cells 31709   cell_area_um2 499838   utilisation_pct 65.4
