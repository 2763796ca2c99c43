release-1.0
===========

Release 1.0 of both levels: ``xpic_asap7`` (ASAP7, 1.0 GHz, TAPS = 12) and ``xpic_ihp`` (IHP SG13G2, 6.0 ns,
TAPS = 6), each built from synthesis in one fresh clone of commit 71827d7 with build/ linked to a new, empty
folder, at 7 threads, the two levels side by side on their own cores.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=8-14
    signoff run signoff/xpic_asap7.toml --release --out build/signoff/release_asap7
    signoff run signoff/xpic_ihp.toml --release --out build/signoff/release_ihp
    signoff run signoff/xpic_asap7.toml --record --out build/signoff/record_asap7
    signoff run signoff/xpic_ihp.toml --record --out build/signoff/record_ihp

``make signoff`` runs the flow to the GDS, a full ``signoff run`` and the project's own checks. ``signoff``
refuses ``--record`` together with ``--release``, so the record was written by runs of their own on the same
builds after the release runs; runs/signoff.csv did not change.

Verdicts
--------

``--release`` runs, which compare the figures with runs/signoff.csv::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both ran with nothing pending (signoff/pending absent). The sign-off command's DRC notes what it left out: on
``xpic_ihp`` the kit's extra rules, which it does not run for a release of over 10,000 cells, and the density
rules; on ``xpic_asap7`` it ran the deck on 36 of the die's 120 windows (``--seed`` draws others) and does not
judge 11,644 markers in 15 rules that the kit's stock blocks break too.

The project's own checks (``make own_checks``, part of ``make signoff``) pass on both:

- ``xpic_asap7``: floorplan and chains (62.34% of the core at the frozen outline, 8 chains of 432 or 433 flops,
  30 stream pins at zero offset), SLVT share (537 of 45,353 cells, 1.2%), scan shift through all 8 chains, the
  four-state reset simulation, clock insertion and skew (307.7 and 44.3 ps at SS, 226.4 and 36.1 ps at TT,
  181.3 and 31.3 ps at FF, against 350 and 80 ps), the LEF abstract, the Liberty views (within 6.46 ps of the
  block, on ``scan_out[3]``, against 10 ps), the hand-off SDC of both modes at every corner (within 0.001 ps),
  and the array check (8 instances in a column at a pitch of 77.760 um, 149.040 x 618.840 um, no fault).
- ``xpic_ihp``: floorplan and chains (62.00%, 8 chains of 308 or 309 flops, 30 stream pins at zero offset),
  scan shift, the four-state reset simulation, clock insertion and skew (1,801.2 and 170.9 ps at the slow
  corner, 1,141.4 and 112.1 ps typical, 781.7 and 85.1 ps fast, against 2.7 ns and 0.5 ns), the LEF abstract,
  the Liberty views (within 1.28 ps, against 60 ps), the hand-off SDC (within 0.002 ps), and the array check
  (2 instances stacked at a pitch of 642.600 um, 1,262.520 x 1,273.860 um, no fault). The SLVT share does not
  apply: the IHP kit has one threshold voltage.

Wall-clock time, side by side on 7 cores each: ``make signoff`` took 170 minutes for ``xpic_asap7`` and 39
minutes for ``xpic_ihp``; the ``--release`` runs took 9 and 6 minutes. Most of the ASAP7 time is its two
detailed routes: the first (about 50 minutes) and the ECO stage's full reroute after DRT-1231 (about 40
minutes), as in asap7-route-9.

Figures
-------

Each table compares the release with the run that it should repeat: asap7-route-9 (a clean checkout of
8bbf65a) and ihp-route-8 (a clean checkout of 8bbf65a, from synthesis). Commit 71827d7 differs from 8bbf65a in
documents, records and the locked IHP limits only. The tables were written by scripts/report_table.py from the
runs' report.json files. Setup and hold are the worst slacks of each mode at each corner, including ports.

.. include:: asap7_figures.rst

.. include:: ihp_figures.rst

Every figure repeats. Of the 86 figures that ``signoff`` reports for ``xpic_asap7`` and the 82 for
``xpic_ihp``, none differs from asap7-route-9 or ihp-route-8 except the RTL simulation time; the own checks'
figures are equal too. At the pinned thread count the flow repeats exactly, the ECO stage included.

Layout
------

.. image:: asap7_units.png
   :width: 600

``xpic_asap7`` (149.04 x 74.52 um), cells coloured by unit (``make unit_picture``).

.. image:: ihp_units.png
   :width: 600

``xpic_ihp`` (1,262.52 x 631.26 um), coloured the same way.

Known weaknesses of this release
--------------------------------

- ASAP7 setup is +3.95 ps at SS, on the port paths from ``instance_id`` through the packet address compare into
  the tap-bank clock gate enables. The ECO repair stopped at -2.6 ps (RSZ-0075) and the full reroute after
  DRT-1231 gave the rest.
- That reroute leaves 368 router markers in the ECO stage's own report (360 metal spacing), which sign-off's
  DRC of the GDS and its routing check do not find.
- ASAP7 synthesis keeps the logic on constant module inputs (10.7% of the synthesized cell area), which IHP
  synthesis folds; the ASAP7 outline was frozen around it.
- The IHP CORDIC sits in the north-west, so its sine and cosine cross about 600 um to their readers, and the
  IHP setup margin (+26.7 ps) is on that path.
