ihp-route-13 and ihp-route-14
=============================

IHP SG13G2 at 166 MHz, TAPS = 6, after release 1.2: the first builds with the spare pool
(flow/scripts/spares.tcl), at 7 threads to sign-off: ihp-route-13 at commit 4e7de64 from the scan stage, on
release-1.2's synthesized netlist (the same RTL and synthesis settings), and ihp-route-14 from the pool stage,
with the stage scripts of commit 0790e8f. Not released; release-1.3 rebuilt the level at
0790e8f in a clean clone.

ihp-route-13: a net and a cell of one name
------------------------------------------

The pool stage named each tie cell's net after the cell (``spare_00_tiehi_0``). OpenDB holds both, but a
netlist can't:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 6 s
           error run: yosys exited with 1: .../layout/final.v:137733: ERROR: Cannot add cell `\spare_00_tiehi_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 45 s
           fail slow_1p08V_125C: 90 of 31837 loaded nets have no or partial parasitics (unrouted or open?): spare_02_tielo_2, ...
   SIGNOFF FAIL xpic_ihp (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record

The scan shift and reset simulations failed to build on the same netlist. The 90 nets were routed; the SPEF's
name map held each name twice. The nets are now named ``spare_NN_lo_K`` and ``spare_NN_hi_K``.

ihp-route-14
------------

.. code-block:: text

   [INFO FLW-0708] strap via columns 35.60 um apart at least, under two islands' width (48.64 um): not kept out
   [INFO FLW-0706] island 00 moved 226.19 um from its grid point (114.88, 110.25) to (340.98, 103.83): hot spot share 0.99 there, 0.14 here
   [INFO FLW-0706] island 06 moved 177.04 um from its grid point (114.88, 315.63) to (263.46, 411.90): hot spot share 0.99 there, 0.17 here
   [INFO FLW-0707] spare pool: 18 islands, 270 spare cells and 90 tie cells

Seven islands left their grid point; the two of column 0's lower rows sat inside the sample buffer. The
straps' via columns, 35.6 um apart, leave no room for two islands and are not kept out, as on ASAP7. The
floorplan check of the placed database: 62.69% at the outline with the pool (62.04% without), the pool 0.65
point (4,964.198 um2), 8 chains of 313 or 314 flops, 2,510 scan flops. Global route: no overflow, 25.51% of the
capacity used (release-1.2: 25.17%). The picture is the placed database with the islands framed and numbered.

.. image:: placed_units.png
   :width: 600

Sign-off: 28 checks passed, and the record failed on power alone (35.98 mW against release-1.2's 35.13 mW,
outside the record's 2%), so release-1.3 records its figures again. Setup at the slow corner +40.9 ps
(release-1.2: +71.4 ps), on the CORDIC's ``pipeline[1].direction[0]`` into ``pipeline[2].y[15]``, hold at the
fast corner +36.9 ps (+46.0 ps), 32,107 placed cells, wire length 1,052,869 um. The RTL check proved all 7,464
compare points. The own checks passed, among them scan shift through 2,510 flops, the router probe (0 markers)
and the clock at every corner (slow: insertion 1,853.7 ps, skew 148.4 ps).
