asap7-route-11
==============

ASAP7 at 1.0 GHz, TAPS = 12, after release 1.1: the clock trunks' non-default rule held on the clock routing
layers alone (finding R5-2). A trial from the placed database of release-1.1, not released: the stages from
4_cts on ran at commit 4fd2bed in a copy of the release-1.1 build folder, at 7 threads. No sign-off run was made
of it. Release-1.2 rebuilt the level from synthesis with the same stage scripts and the route stage's read-back
of ed7b6ac.

Probe of release-1.1
--------------------

The probe loads a routed database into the detailed router with nothing changed and counts the markers of the
router's first iteration (``make route_probe``, flow/scripts/route_probe.tcl, ``detailed_route -droute_end_iter
0`` with the non-default rules as saved). On the release-1.1 databases at 4 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - M1
     - M2
     - M3
     - M4 to M6
   * - 5_2_drt (after the route stage)
     - 383
     - 57
     - 325
     - 1
     - 0
   * - 6_1_fill (after the fill stage)
     - 374
     - 48
     - 325
     - 1
     - 0

Every marker is a metal spacing marker with a trunk net (one of the 206 nets that carry a rule) on one side. In
the route stage's database: 265 against the M2 rails and 15 against the M1 rails, 48 against signal wires, 30
against a cell's pin or obstruction on M1, 13 against another clock net on M2, and 12 between shapes of the
trunk itself. The route stage's last iteration had
ended with 0 markers. The fill stage adds no marker: its database reads 9 fewer, all of them single trunk
shapes on M1, which was not traced further. The probe of the asap7-route-10 record (asap7-route-9's filled
database, one thread) read 357 with the rules on and 0 with them off.

Cause
-----

The rules survive ``write_db`` and ``read_db``: all three databases hold the 206 nets under 98 rules of the same
layer values (36 nm spacing on M1 to M3, 48 nm on M4 and M5, 64 nm on M6). What is lost is the router's
exemption near the pins. Read in OpenROAD's detailed router source (functions named, not the files): while it
routes, the router tapers a trunk near each cell pin that it connects, inside a box of a few track pitches
around the access point, on the pin's layer and the one above (``routeNet_prep``, ``addApPathSegs``), and its
checker then takes the kit's spacing for those shapes (``checkMetalSpacing_prl`` skips the rule for a tapered
shape). The writer saves a tapered path without its rule (``io::Writer::updateDbConn``), and the reader ignores
the rule of a path (``io::Parser::updateNetRouting``), so every later session of the router, the ECO stage's
incremental route or a probe, checks those stubs against the full rule.

Both sides were read in the databases. All 383 markers of the route stage's database lie within 0.05 um of a
pin of their trunk net. In the same database the trunks' wires carry no rule on M1 (680 points) and on most of
M2 (1,646 of 1,978 points), and carry it on M3 to M6 but for the router's patches:

.. code-block:: text

   M1 point none 680       M3 point rule 2274     M5 point rule 754
   M2 point none 1646      M4 point rule 2153     M6 point rule 34
   M2 point rule 332       M4 patch none 195

Fix
---

The tree stage (flow/scripts/cts.tcl) keeps the tree builder's choice of nets, the upper half of each tree's
levels, and their doubled spacing on the clock routing layers, M4 to M6, and gives the layers below the kit's
rules: ``FLW-0617 206 trunk nets under 98 non-default rules, held on M4, M5, M6 alone``. The trunks' stubs down
to the pins (M1 to M3) are then on the kit's rule in the database as in the route. The ECO stage keeps the
rules on for its incremental route.

Result
------

The probe of the trial's final database, at 7 threads: ``PROBE PASS: 0 router markers`` (206 nets under their
rules). The route stage took 6 iterations and 13.9 minutes (peak 7.1 GB), against 8 iterations and 68.7
minutes (peak 14.3 GB) in release-1.1. The ECO stage found nothing to repair (``FLW-0621``), so its route was
not run in the trial.

The ECO stage's route with the rules on was exercised on a copy of the trial, with its setup margin raised from
10 to 25 ps so that it repairs (``make report SCRIPT=flow/scripts/eco.tcl ECO_SETUP_MARGIN=25``): 18 nets routed
again, markers 186, 7, 8 and 0 over the router's iterations, ``FLW-0634 detailed route left no violation``, and
the probe of that database read 0 markers. That run compared the untouched nets' wires by their encoding and
listed 207 of them as changed. All 206 trunks among them had the same segments and vias as before (read from
both databases); the router writes an unchanged trunk again with the rule on its formerly tapered stubs. The
stage now compares segments and vias (commit 6d44453). The exercise repeated with it, at one thread, routed the
same 18 nets with the same marker counts and reported:

.. code-block:: text

   [INFO FLW-0635] 1 of 39058 untouched nets have other wires after the route sample_buffer/_03496_
   [INFO FLW-0634] detailed route left no violation

So the incremental route moved one net that the repair had not touched, to clear a marker of a new wire. The
router leaves a net alone only when its saved wire is of type FIXED, and OpenROAD's Tcl interface can decode but
not re-encode the router's patches in a wire, so the stage can't lock the untouched nets. It counts them
instead (``FLW-0635``); this is listed in the README.

Flow figures at the stages' own extraction, mode ``func``, against release-1.1 (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - asap7-route-11
   * - setup WNS, slow corner, 6_final
     - +16.30
     - +16.26
   * - hold WNS, fast corner, 6_final
     - +6.56
     - +7.50
   * - insertion, slow corner
     - 270.2
     - 270.5
   * - skew at the registers, slow corner
     - 37.0
     - 37.3
   * - skew at the registers, fast corner
     - 27.9
     - 28.3
   * - wire length after the route stage (um)
     - 151,922
     - 151,800

.. image:: release-1.1_clock.png
   :width: 600

The release-1.1 filled database: trunks by layer, the other clock nets in grey, and its 374 probe markers, each
at a trunk's pin (``make clock_picture``).
