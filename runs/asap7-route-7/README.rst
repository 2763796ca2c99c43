asap7-route-7
=============

asap7-route-6 continued from the ECO stage with the ECO script of commit 3a9c170, 7 threads, ``make signoff
KIT=asap7``. The run ended with one miss, on the pending list::

    SIGNOFF FAIL xpic_asap7 (not signed off): 25 passed; failed: electrical; open: slack
      setup/func/SS: -0.004119 ns (at least 0), instance_id[0] to tap_bank/lane_taps[1].tap[3].gate/gate/ENA;
      3 of 6936 endpoints miss, by 0.006393 ns in all

The electrical check failed only because the pending row for the slew misses of asap7-route-6 had nothing left
under it; the row is removed. The project's own checks were not run on this database.

ECO stage
---------

The stage read -10.3 ps of setup and 82 slew or capacitance violations (summed over the corners) at its
extraction. ``repair_design`` inserted 7 buffers, setup repair resized 5 cells (4 to a faster threshold
voltage), and no hold buffer was needed. The router stopped on a pin without access point again (DRT-1231),
so the stage destroyed every signal wire and routed again from the guides. That took about 40 minutes and
ended with 368 router violations after 64 iterations, 360 of them metal spacing, which sign-off's DRC of the
GDS does not find (DRC and routing pass). At the flow's extraction afterwards setup read +2.0 ps and hold
+5.3 ps; sign-off read -4.1 ps and +5.4 ps.

================================  ==============  ==============
Figure                            asap7-route-6   asap7-route-7
================================  ==============  ==============
setup at sign-off, SS             -14.7 ps        -4.1 ps
hold at sign-off, FF              +6.3 ps         +5.4 ps
pins over the slew limit, SS      51              0
router violations after the ECO   (no ECO)        368
DRC of the GDS (sign-off)         0               0
clock skew, clock slew            41.6, 32.1 ps   42.6, 33.4 ps
placed cells, cell area           45,346, 6,696   45,353, 6,698
================================  ==============  ==============

Open: the three endpoints are port paths from ``instance_id`` on the south edge to the enables of tap-bank
clock gates. The ASAP7 ECO stage repairs setup to zero at its own extraction, which reads these paths 6 ps
better than sign-off; a setup margin in that stage, as on IHP, is the next step. The full reroute also leaves
the router's own spacing count at 368, which the next run should bring down rather than rely on the GDS check.
