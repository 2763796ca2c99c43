release-1.2
===========

Release 1.2 of both levels: ``xpic_asap7`` (ASAP7, 1.0 GHz, TAPS = 12, 138.240 x 69.120 um) and ``xpic_ihp``
(IHP SG13G2, 6.0 ns, TAPS = 6, 1,262.520 x 631.260 um), with the clock trunks routed to their non-default rule
(finding R5-2). The release commit is b9d80e7. Both levels were built from synthesis in one fresh clone of
commit 6d44453, with build/ linked to a new, empty folder, at 7 threads, side by side on their own cores.
b9d80e7 differs from 6d44453 only in runs/signoff.csv, which the ``--record`` runs below wrote and which no
stage reads; the clone was then moved to b9d80e7, where ``make final`` found no stage out of date on either
level and the ``--release`` runs were made on the same builds.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=7-13
    signoff run signoff/xpic_ihp.toml --record --out build/signoff/record_ihp
    signoff run signoff/xpic_asap7.toml --record --out build/signoff/record_asap7
    # runs/signoff.csv committed as b9d80e7; the clone moved to b9d80e7
    signoff run signoff/xpic_asap7.toml --release --out build/signoff/release_asap7
    signoff run signoff/xpic_ihp.toml --release --out build/signoff/release_ihp

Both ``make signoff`` runs passed (exit 0): ``signoff run`` with 28 checks on ``xpic_asap7`` and 29 on
``xpic_ihp``, every figure within the record's 2% of runs/signoff.csv, and the project's own checks. The
``--record`` runs (27 and 28 passed, record not applicable) wrote the release's figures to runs/signoff.csv.

Verdicts
--------

``--release`` runs at b9d80e7::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both ran with nothing pending (signoff/pending absent). The sign-off command's routing check notes that nets
with a non-default rule were held to the LEF's spacing, not to that rule's, so the trunks' spacing rests on the
router probe below. Its DRC ran the ASAP7 deck on 36 of the die's 98 windows and does not judge 11,597 markers in
14 rules that the kit's stock blocks break too; on IHP it did not run the kit's extra rules (a release of over
10,000 cells) or the density rules.

Clock trunks
------------

The tree stage held the builder's rules on the clock routing layers alone (``FLW-0617``: 206 trunk nets under 98
rules on M4 to M6 for ASAP7, 170 nets under 77 rules on Metal3 to Metal5 for IHP). The route stage read its
result back:

.. code-block:: text

   xpic_asap7  [INFO FLW-0646] read back, round 0: 0 markers, 0 nets to route again
   xpic_ihp    [INFO FLW-0646] read back, round 0: 1 markers, 1 nets to route again
               [INFO FLW-0642] 1 nets routed again
               [INFO FLW-0646] read back, round 1: 0 markers, 0 nets to route again

The IHP net was ``sample_buffer/net11647`` beside the Metal3 via landing of a trunk, as in ihp-route-12. The ECO
stage found nothing to repair on either level (``FLW-0621``), so it routed nothing; its route with the rules on
was exercised in asap7-route-11. The router probe of each final database, with the rules on, is one of the own
checks (``make route_probe CHECK_STAGE=6_final``, 7 threads):

.. list-table::
   :header-rows: 1

   * - Level
     - release-1.1, 6_1_fill
     - release-1.2, 6_final
   * - ``xpic_asap7``
     - 374
     - 0
   * - ``xpic_ihp``
     - 375
     - 0

Release-1.1 is counted on its filled database, since its ECO stage took the rules off before 6_final. The probe
was seen to fail there (``PROBE FAIL: 374 router markers``).

RTL check
---------

Every compare point is proved on both levels, none on random runs: ``xpic_asap7`` 71 outputs, 3,566 next
states, 3,467 clocks and 3,467 resets (10,571); ``xpic_ihp`` 71, 2,503, 2,445 and 2,445 (7,464). These equal
release-1.1.

Own checks
----------

The project's own checks (``make own_checks``, part of ``make signoff``) pass on both:

- ``xpic_asap7``: floorplan and chains (61.13% of the core at the frozen outline, 8 chains of 430 or 431
  flops, 3,445 scan flops, 30 stream pins at zero offset), SLVT share (307 of 39,266 cells, 0.8%), scan shift
  through all 8 chains, the four-state reset simulation, clock insertion and skew (table below), the LEF
  abstract, the Liberty views (within 1.58 ps of the block, on ``error_i[2]``, against 10 ps), the hand-off SDC
  of both modes at every corner (within 0.001 ps), the array check (8 instances in a column at a pitch of
  71.280 um, no fault), and the router probe (0 markers).
- ``xpic_ihp``: floorplan and chains (62.04%, 8 chains of 309 or 310 flops, 2,474 scan flops, 30 stream pins
  at zero offset), scan shift, the four-state reset simulation, clock insertion and skew, the LEF abstract, the
  Liberty views (within 1.45 ps, against 60 ps), the hand-off SDC (within 0.002 ps), the array check (2
  instances at a pitch of 642.600 um, no fault), and the router probe (0 markers). The SLVT share does not
  apply.

Clock figures
-------------

Late arrivals and the largest slew at the register clock pins with the views' extracted parasitics of each
corner (scripts/clock_tree.tcl, the own clock check, in ps), against release-1.1. The slew column was added to
the check after the release and read again from each release's final database and views.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Insertion
     - Mean
     - Skew
     - Slew
     - Insertion, release-1.1
     - Skew, release-1.1
     - Slew, release-1.1
   * - ``xpic_asap7``, SS
     - 293.3
     - 270.5
     - 39.1
     - 36.7
     - 293.0
     - 38.8
     - 37.4
   * - ``xpic_asap7``, TT
     - 216.0
     - 196.9
     - 33.1
     - 31.2
     - 215.7
     - 32.8
     - 31.8
   * - ``xpic_asap7``, FF
     - 174.2
     - 157.1
     - 29.9
     - 28.9
     - 173.9
     - 29.5
     - 29.6
   * - ``xpic_ihp``, slow
     - 1,845.5
     - 1,764.4
     - 177.6
     - 115.7
     - 1,847.1
     - 178.8
     - 115.7
   * - ``xpic_ihp``, typical
     - 1,169.1
     - 1,115.3
     - 118.8
     - 73.0
     - 1,170.7
     - 120.1
     - 73.0
   * - ``xpic_ihp``, fast
     - 787.7
     - 753.2
     - 86.3
     - 48.4
     - 789.6
     - 88.6
     - 48.4

Sign-off's clock slew at the registers, at the typical corner, is 31.1 ps on ASAP7 (31.8 ps in release-1.1)
and 73.0 ps on IHP (unchanged), against 60 ps and 150 ps.

Figures
-------

The tables were written by scripts/report_table.py from the ``--release`` runs' report.json files of release-1.2
and release-1.1. Setup and hold are the worst slacks of each mode at each corner, including ports.

``xpic_asap7``: placement and tree equal release-1.1; the route differs with the rules. Setup at SS +16.36 to
+16.32 ps (still ``sincos/pipeline[4].direction[0]`` to ``sincos/pipeline[5].y[16]``), hold at FF +5.30 to
+5.55 ps (``scan_in[1]`` into ``sample_buffer/entry[19].stored_q[2]``; asap7-route-10 had +2.6 ps), wire length
151,929 to 151,801 um. The rule change leaves ASAP7 hold where release-1.1 had it: the worst hold path is the
same, 0.25 ps better on the new route. Release-1.1's ECO stage repaired 8 slew violations with one more cell
(39,267 placed), which release-1.2 does not need (39,266).

.. include:: asap7_figures.rst

``xpic_ihp``: setup at the slow corner +78.9 to +71.4 ps, now from ``output_stage/error_i[5]`` to
``error_rotator/held_sum[38]`` (release-1.1: the CORDIC's cosine into the derotator), hold at the fast corner
+45.4 to +46.0 ps, wire length 1,038,904 to 1,038,763 um.

.. include:: ihp_figures.rst

Run time
--------

Wall-clock time, side by side on 7 cores each: ``make signoff`` took 59 minutes for ``xpic_asap7`` (123 in
release-1.1) and 37 for ``xpic_ihp`` (38). The ASAP7 route stage took 16 minutes, its first route 14 in 6
iterations (peak 7.2 GB), against 69 minutes in 8 iterations (peak 14.3 GB) in release-1.1, with the rules on
every layer. The read-back probe took 2.3 minutes on ASAP7 and 0.7 on IHP. The ``--record`` runs took 9 minutes each,
and the ``--release`` runs 9 minutes for ``xpic_asap7`` and 5 for ``xpic_ihp``.

Pictures
--------

asap7_clock.png and ihp_clock.png: the final databases' clock nets, trunks by layer, and the probe's markers
(none) (``make clock_picture``). The release-1.1 pictures with their markers are in the asap7-route-11 and
ihp-route-11 records. asap7_units.png and ihp_units.png: cells coloured by unit (``make unit_picture``).

.. image:: asap7_clock.png
   :width: 600

.. image:: ihp_clock.png
   :width: 600

.. image:: asap7_units.png
   :width: 600

.. image:: ihp_units.png
   :width: 600
