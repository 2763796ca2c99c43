release-1.3
===========

Release 1.3 of both levels: ``xpic_asap7`` (ASAP7, 1.0 GHz, TAPS = 12, 138.240 x 69.120 um) and ``xpic_ihp``
(IHP SG13G2, 6.0 ns, TAPS = 6, 1,262.520 x 631.260 um), with a pool of spare cells in the base layers
(findings R6-1 and R6-2; the specification, Spare pool). RTL, bench and model are those of release 1.2. The
release commit is 159b6e6. Both levels were built from synthesis in one fresh clone of commit 0790e8f, with
build/ linked to a new, empty folder, at 7 threads, side by side on their own cores. 159b6e6 differs from
0790e8f only in runs/signoff.csv, which the ``--record`` runs below wrote and which no stage reads; the clone
was then moved to 159b6e6, where ``make final`` found no stage out of date on either level, and the
``--release`` runs were made on the same builds.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=7-13
    signoff run signoff/xpic_ihp.toml --record --out build/signoff/record_ihp        # taskset -c 7-13
    signoff run signoff/xpic_asap7.toml --record --out build/signoff/record_asap7    # taskset -c 0-6
    # runs/signoff.csv committed as 159b6e6; the clone moved to 159b6e6; make final: nothing to do
    signoff run signoff/xpic_asap7.toml --release --out build/signoff/release_asap7  # taskset -c 0-6
    signoff run signoff/xpic_ihp.toml --release --out build/signoff/release_ihp      # taskset -c 7-13
    make spare_break KIT=asap7; make spare_break KIT=ihp
    make spare_map KIT=asap7 RUN_NAME=release-1.3; make spare_map KIT=ihp RUN_NAME=release-1.3
    make unit_picture KIT=asap7; make unit_picture KIT=ihp

``make signoff KIT=asap7`` passed (exit 0): ``signoff run`` with 28 checks, every figure within the record's 2%
of release-1.2's, and the project's own checks. ``make signoff KIT=ihp`` ended with exit 2: ``signoff run``
passed 28 checks and failed the record alone, on power (35.978 mW against release-1.2's 35.133 mW, outside 2%);
the own checks passed. The ``--record`` runs (28 and 27 passed, record not applicable) wrote the release's
figures of both levels to runs/signoff.csv.

Verdicts
--------

``--release`` runs at 159b6e6::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both ran with nothing pending (signoff/pending absent). As in release-1.2, the routing check notes that nets with
a non-default rule were held to the LEF's spacing, so the trunks' spacing rests on the router probe (0 markers
on both levels below).

The pool
--------

Made by flow/scripts/spares.tcl (stage ``3_2_spares``), counted by the floorplan check on the final database
(``make own_checks``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``xpic_asap7``
     - ``xpic_ihp``
   * - Islands
     - 28 (7 x 4); 9 moved off their grid point
     - 18 (6 x 3); 7 moved off their grid point
   * - Cells by type, whole pool
     - flop 56, nand2 56, nor2 56, and2 56, or2 28, inv 56, aoi22 28, oai22 28, ao22 28, buf 28
     - flop 36, nand2 36, nor2 36, and2 36, or2 18, inv 36, aoi22 18, oai21 18, mux2 18, buf 18
   * - Tie cells of the pool
     - 112 tie-low
     - 72 tie-low, 18 tie-high
   * - Area of the pool with its tie cells
     - 58.787 um2, 0.64 point of the core
     - 4,964.198 um2, 0.65 point of the core
   * - Utilization at the outline (floorplan check)
     - 61.78% with the pool, 61.13% without
     - 62.69% with the pool, 62.04% without
   * - Placed cells (sign-off)
     - 39,827: 420 spare cells (1.05%), 112 tie cells of the pool, 39,295 without the pool
     - 32,107: 270 spare cells (0.84%), 90 tie cells of the pool, 31,747 without the pool
   * - Scan chains
     - 8 of 437 or 438 flops, 3,501 scan flops, 56 of them spare
     - 8 of 313 or 314 flops, 2,510 scan flops, 36 of them spare

The masters are the ones the placed logic uses most (``FLW-0702``): on ASAP7 SDFHx1 (L), NAND2x1, NOR2x1, AND2x2,
OR2x2 (L), INVx1, AOI22x1, OAI22x1 (L), AO22x1 and BUFx2 (L), the others RVT; on IHP sdfrbpq_1, nand2_1,
nor2_1, and2_1, or2_1, inv_1, a22oi_1, o21ai_1, mux2_1 and buf_1. The islands' positions and cells are in
doc/generated/spares_KIT.rst and .csv (``make spare_map``), which the integration notes include. Against
release-1.2's placed count the ASAP7 build has 561 more cells, 532 of them the pool's, and IHP 364 more, 360
of them the pool's; the rest are clock and repair buffers.

The floorplan check, seen to fail
---------------------------------

``make spare_break`` makes four bad pools from the placed database (tests/cases/spare_pool_break.tcl) and needs
the floorplan check to fail on each. Its output on the release's placed databases:

.. code-block:: text

   xpic_asap7
   ok spare_break large: FAIL utilization: 63.98% of the core at the outline with the spare pool (61.13% without), target 62%
   ok spare_break large: FAIL spare_area: the pool and its tie cells take 2.85 point of the core, at most 0.7
   ok spare_break loaded: FAIL spare_outputs: 1 spare outputs loaded: spare_00_nand2_0/Y
   ok spare_break off_chain: FAIL spare_chains: 1 spare flops off the chains: spare_00_flop_0
   ok spare_break untied: FAIL spare_ties: 1 data inputs without their tie cell: spare_00_nand2_0/A
   xpic_ihp
   ok spare_break large: FAIL utilization: 64.28% of the core at the outline with the spare pool (62.04% without), target 62%
   ok spare_break large: FAIL spare_area: the pool and its tie cells take 2.24 point of the core, at most 0.7
   ok spare_break loaded: FAIL spare_outputs: 1 spare outputs loaded: spare_00_nand2_0/Y
   ok spare_break off_chain: FAIL spare_chains: 1 spare flops off the chains: spare_00_flop_0
   ok spare_break untied: FAIL spare_ties: 1 data inputs without their tie cell: spare_00_nand2_0/A

The large pool adds six copies of every spare gate (2,184 on ASAP7, 1,404 on IHP). The check as it was before the
pool read the floorplan database alone, so for that pool too it would have read the figures in parentheses,
61.13% and 62.04%, and passed. CI runs ``make spare_break`` on both levels.

RTL check
---------

Every compare point is proved on both levels, none on random runs: ``xpic_asap7`` 71 outputs, 3,573 next
states, 3,467 clocks and 3,467 resets (10,578; release-1.2: 3,566 next states, 10,571); ``xpic_ihp`` 71, 2,503,
2,445 and 2,445 (7,464, as in release-1.2). The spare flops have no partner in the RTL and need no entry: their
data input is tied and their output reaches only scan inputs, which the check compares with ``scan_en`` at 0.

Own checks
----------

The project's own checks (``make own_checks``, part of ``make signoff``) pass on both:

- ``xpic_asap7``: floorplan, chains and pool (above; 30 stream pins at zero offset), SLVT share (316 of 39,827
  cells, 0.8%), scan shift through all 8 chains (3,501 flops), the four-state reset simulation, clock insertion
  and skew (table below), the LEF abstract, the Liberty views (within 3.86 ps of the block, on
  ``scan_out[3]``, against 10 ps), the hand-off SDC of both modes at every corner (within 0.001 ps), the array
  check (8 instances at a pitch of 71.280 um, no fault), and the router probe (0 markers).
- ``xpic_ihp``: floorplan, chains and pool, scan shift (2,510 flops), the four-state reset simulation, clock
  insertion and skew, the LEF abstract, the Liberty views (within 1.38 ps, against 60 ps), the hand-off SDC
  (within 0.002 ps), the array check (2 instances at a pitch of 642.600 um, no fault), and the router probe
  (0 markers). The SLVT share does not apply.

Clock figures
-------------

Late arrivals and the largest slew at the register clock pins, spare flops included, with the views' extracted
parasitics of each corner (scripts/clock_tree.tcl, the own clock check, in ps), against release-1.2:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Insertion
     - Mean
     - Skew
     - Slew
     - Insertion, release-1.2
     - Skew, release-1.2
   * - ``xpic_asap7``, SS
     - 295.6
     - 269.1
     - 46.2
     - 38.4
     - 293.3
     - 39.1
   * - ``xpic_asap7``, TT
     - 217.3
     - 196.3
     - 34.8
     - 32.7
     - 216.0
     - 33.1
   * - ``xpic_asap7``, FF
     - 178.0
     - 156.9
     - 33.1
     - 30.5
     - 174.2
     - 29.9
   * - ``xpic_ihp``, slow
     - 1,853.7
     - 1,771.7
     - 148.4
     - 123.8
     - 1,845.5
     - 177.6
   * - ``xpic_ihp``, typical
     - 1,169.3
     - 1,118.9
     - 101.1
     - 78.7
     - 1,169.1
     - 118.8
   * - ``xpic_ihp``, fast
     - 790.1
     - 755.8
     - 76.1
     - 52.7
     - 787.7
     - 86.3

On ASAP7 the spare flops are the earliest registers: they sit on the ungated tree, without a clock gate's delay,
and the tree stage balances only the gated branches against each other. ``spare_09_flop_0`` arrives at 249.4 ps
at SS, 4.8 ps before release-1.2's earliest register, which is most of the skew's growth from 39.1 to 46.2 ps.
On IHP the earliest registers are control's, as before. Sign-off's clock slew at the registers, at the typical
corner, is 32.7 ps on ASAP7 and 78.7 ps on IHP, against 60 ps and 150 ps.

Figures
-------

The tables were written by scripts/report_table.py from the ``--release`` runs' report.json files of release-1.3
and release-1.2. Setup and hold are the worst slacks of each mode at each corner, including ports.

``xpic_asap7``: setup at SS +16.32 to +18.24 ps, on the same CORDIC path (``sincos/pipeline[4].direction[0]`` to
``pipeline[5].y[16]``); the ECO stage repaired it from +5.2 ps at its own extraction, routing 2 nets again, with
no untouched net moved. Hold at FF +5.55 to +3.53 ps, now on a scan hop between two gated branches
(``lanes[1].lms_unit/resolved_q[7]`` into ``main_delay/main_i[10]/SI``); the ECO stage's own extraction read
+3.5 ps there too. The tree stage repairs hold to a 10 ps margin at its placement estimate, and the ECO stage
repairs only paths below zero. Wire length
151,801 to 154,430 um, power 16.97 to 17.15 mW.

.. include:: asap7_figures.rst

``xpic_ihp``: setup at the slow corner +71.4 to +40.9 ps, now on the CORDIC (``sincos/pipeline[1].direction[0]``
to ``pipeline[2].y[15]``), hold at the fast corner +46.0 to +36.9 ps, wire length 1,038,763 to 1,052,869 um,
power 35.13 to 35.98 mW. Global route used 25.51% of the signal layers' capacity (25.17%), with no overflow on
either level (ASAP7 22.33%, 21.94%).

.. include:: ihp_figures.rst

Run time
--------

Wall-clock time, side by side on 7 cores each: ``make signoff`` took 64 minutes for ``xpic_asap7`` (59 in
release-1.2) and 34 for ``xpic_ihp`` (37). The ``--record`` runs took 8 minutes (ASAP7) and 9 (IHP), the
``--release`` runs 8 and 5, and ``make spare_break`` about a minute a level at one thread.

Pictures
--------

asap7_units.png and ihp_units.png: the final databases' cells coloured by unit, the pool's cells in black and
each island framed with its number (``make unit_picture``). No island sits in the sample buffer or the tap
registers, the hot spot whose cells the placer pads; the placed pictures of asap7-route-12 and ihp-route-13
show the same islands before the tree.

.. image:: asap7_units.png
   :width: 600

.. image:: ihp_units.png
   :width: 600
