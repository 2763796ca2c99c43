asap7-route-12
==============

ASAP7 at 1.0 GHz, TAPS = 12, after release 1.2: the first build with the spare pool (flow/scripts/spares.tcl),
at 7 threads to sign-off, with the stage scripts of commit 0790e8f from the pool stage on. A first attempt at
commit 4e7de64, from synthesis, reached sign-off and was stopped once ihp-route-13 showed that the pool's tie
nets bore the names of their tie cells; this run took its synthesis and floorplan. Not released; release-1.3
rebuilt the level at 0790e8f in a clean clone.

Pool stage
----------

.. code-block:: text

   [INFO FLW-0702] spare flop: 2 per island of SDFHx1_ASAP7_75t_L, the most used of SDFHx*_ASAP7_75t_* (3412 placed)
   [INFO FLW-0702] spare aoi22: 1 per island of AOI22x1_ASAP7_75t_R, the most used of AOI22x*_ASAP7_75t_* (6 placed)
   [INFO FLW-0703] keep-outs: 0 placement blockages, 150 strap via columns, 162 signal pins
   [INFO FLW-0708] strap via columns 2.58 um apart at least, under two islands' width (5.19 um): not kept out
   [INFO FLW-0706] island 00 moved 21.60 um from its grid point (10.70, 9.45) to (31.99, 5.79): hot spot share 1.00 there, 0.12 here
   [INFO FLW-0706] island 07 moved 20.84 um from its grid point (10.70, 26.19) to (6.45, 46.59): hot spot share 0.99 there, 0.17 here
   [INFO FLW-0706] island 08 moved 19.91 um from its grid point (30.17, 26.19) to (41.72, 42.41): hot spot share 0.99 there, 0.18 here
   [INFO FLW-0707] spare pool: 28 islands, 420 spare cells and 112 tie cells

Nine islands left their grid point, four of them (00, 07, 08, 15) from inside the sample buffer. The first
version of the stage kept the straps' via columns out and found no clear point anywhere on ASAP7, whose M5
straps put a column every 2.7 um, and a second one counted the rails' own M1-M2 vias as columns; the stage now
skips the rails' vias and keeps the columns out only where an island fits between them.

Placement and route
-------------------

The floorplan check of the placed database: 61.78% at the outline with the pool (61.13% without), the pool
0.64 point (58.787 um2, 420 spare and 112 tie cells), 8 chains of 437 or 438 flops, 3,501 scan flops. Global
route: no overflow, 22.33% of the signal layers' capacity used (release-1.2: 21.94%), 215,620 um (212,499).
The picture is the placed database with the islands framed and numbered (``make unit_picture
CHECK_STAGE=3_place``): no island in the sample buffer or the tap registers.

.. image:: placed_units.png
   :width: 600

Sign-off
--------

``SIGNOFF PASS xpic_asap7: 28 passed`` (``make signoff``, figures within 2% of release-1.2's record). Setup at
SS +18.24 ps (the CORDIC's ``pipeline[4].direction[0]`` into ``pipeline[5].y[16]``, as in release-1.2), hold
at FF +3.53 ps (release-1.2: +5.55 ps), now on a scan hop between two gated branches,
``lanes[1].lms_unit/resolved_q[7]`` into ``main_delay/main_i[10]/SI``. 39,827 placed cells, 17.15 mW, wire
length 154,430 um. The RTL check proved all 10,578 compare points (3,573 next states). The ECO stage repaired
setup from +5.2 to +18.2 ps at its own extraction, routing 2 nets again, with 0 untouched nets moved.

The own checks passed: floorplan and pool, SLVT share (316 of 39,827 cells, 0.8%), scan shift through all 8
chains (3,501 flops), the reset simulation, the views, the router probe (0 markers), and the clock:

.. code-block:: text

   clock clk at slow: 3501 register clock pins, 0 registers without a propagated clock
   insertion   min    249.4  max    295.6  mean    269.1 ps   limit 350 ps   PASS
   skew        late    46.2  early    39.4 ps                limit 80 ps   PASS
