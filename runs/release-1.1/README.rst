release-1.1
===========

Release 1.1 of both levels: ``xpic_asap7`` (ASAP7, 1.0 GHz, TAPS = 12) at the outline refrozen for the area
recovery, 138.240 x 69.120 um, and ``xpic_ihp`` (IHP SG13G2, 6.0 ns, TAPS = 6). The release commit is a42fb7b.
Both levels were built from synthesis in one fresh clone of commit 202bb19, with build/ linked to a new, empty
folder, at 7 threads, side by side on their own cores. a42fb7b differs from 202bb19 only in runs/signoff.csv,
which the ``--record`` run below wrote and which no stage reads; the clone was then moved to a42fb7b, where the
``--release`` runs were made on the same builds.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=8-14
    signoff run signoff/xpic_asap7.toml --record --out build/signoff/record_asap7
    # runs/signoff.csv committed as a42fb7b; the clone moved to a42fb7b
    signoff run signoff/xpic_asap7.toml --release --out build/signoff/release_asap7
    signoff run signoff/xpic_ihp.toml --release --out build/signoff/release_ihp

``make signoff`` runs the flow to the GDS, a full ``signoff run`` and the project's own checks. On
``xpic_asap7`` its ``signoff run`` failed on the record alone (27 passed): the wire length, 151,929 um, lay 2.6%
under the 155,927 um of asap7-route-10 in runs/signoff.csv, against the record's 2%. The ``--record`` run then
passed (27 passed, record not applicable) and wrote the new ASAP7 figures. On ``xpic_ihp`` the run passed with
29 checks and every figure equal to runs/signoff.csv, so no IHP record was written.

Verdicts
--------

``--release`` runs at a42fb7b, which compare the figures with runs/signoff.csv::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Both ran with nothing pending (signoff/pending absent). The sign-off command's DRC notes what it left out: on
``xpic_ihp`` the kit's extra rules, which it does not run for a release of over 10,000 cells, and the density
rules; on ``xpic_asap7`` it ran the deck on 36 of the die's 98 windows (``--seed`` draws others) and does not
judge 11,580 markers in 15 rules that the kit's stock blocks break too.

RTL check
---------

The sign-off RTL check compares the final netlist with the RTL register by register. Its compare points are the
outputs, the registers' next states, and the registers' clocks and resets.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Outputs
     - Next states
     - Clocks
     - Resets
     - Proved
     - On random runs
   * - ``xpic_asap7``, release-1.1
     - 71 of 71
     - 3,566 of 3,566
     - 3,467 of 3,467
     - 3,467 of 3,467
     - 10,571
     - 0
   * - ``xpic_asap7``, asap7-route-10
     - 71 of 71
     - 2,819 of 3,486
     - 3,456 of 3,456
     - 3,456 of 3,456
     - 9,802
     - 667
   * - ``xpic_ihp``, release-1.1
     - 71 of 71
     - 2,503 of 2,503
     - 2,445 of 2,445
     - 2,445 of 2,445
     - 7,464
     - 0

signoff/xpic_asap7.toml has no ``[[retimed]]`` entry. The ASAP7 synthesis names every register before the
hierarchical optimisation (flow/scripts/synth_named.tcl), which gave the ten bits of control's ``word_stage``
shift register their names; in asap7-route-10 they were ``control._340_`` to ``control._349_``, and the check
could not pair them. Four RTL registers, bit 0 of the two LMS units' product-sum registers (which the check
names ``lanes[k].lms_unit.adder_i.a[0]`` and ``adder_q.a[0]``), are removed by synthesis and have no partner;
the check proves every output and register without them and lists them in its points file. The same is true
of IHP's ``word_stage`` registers, which its synthesis also leaves unnamed, but whose check pairs them.

Before the build, the check was run on the new synthesized netlist (``signoff run --only rtl,equiv`` on a
configuration that reads 1_synth.odb) and proved all 3,566 next states; and on the asap7-route-10 synthesized
netlist with only those ten registers renamed by hand it proved all of them, where the unchanged netlist left
769 next states unproved. That showed that the ten names were the whole cause.

Own checks
----------

The project's own checks (``make own_checks``, part of ``make signoff``) pass on both:

- ``xpic_asap7``: floorplan and chains (61.13% of the core at the frozen outline, 8 chains of 430 or 431
  flops, 3,445 scan flops, 30 stream pins at zero offset), SLVT share (307 of 39,267 cells, 0.8%), scan shift
  through all 8 chains, the four-state reset simulation, clock insertion and skew (293.0 and 38.8 ps at SS,
  215.7 and 32.8 ps at TT, 173.9 and 29.5 ps at FF, against 350 and 80 ps), the LEF abstract, the Liberty
  views (within 1.58 ps of the block, on ``error_i[2]``, against 10 ps), the hand-off SDC of both modes at
  every corner (within 0.001 ps), and the array check (8 instances in a column at a pitch of 71.280 um,
  138.240 x 568.080 um, no fault).
- ``xpic_ihp``: floorplan and chains (62.04%, 8 chains of 309 or 310 flops, 2,474 scan flops, 30 stream pins
  at zero offset), scan shift, the four-state reset simulation, clock insertion and skew (1,847.1 and 178.8 ps
  at the slow corner, 1,170.7 and 120.1 ps typical, 789.6 and 88.6 ps fast, against 2.7 ns and 0.5 ns), the LEF
  abstract, the Liberty views (within 1.45 ps, against 60 ps), the hand-off SDC (within 0.002 ps), and the array
  check (2 instances stacked at a pitch of 642.600 um, 1,262.520 x 1,273.860 um, no fault). The SLVT share does
  not apply: the IHP kit has one threshold voltage.

The floorplan check's 61.13% is inside its point around 62%: the named netlist has 26.9 um2 less cell area at
the floorplan than asap7-route-10 (61.43%), at the same outline.

Run time
--------

Wall-clock time, side by side on 7 cores each: ``make signoff`` took 123 minutes for ``xpic_asap7`` and 38
minutes for ``xpic_ihp``; the ``--release`` runs took 7 and 6 minutes, and the ASAP7 ``--record`` run 5. The
ASAP7 ECO stage routed incrementally: 2 nets with slew fixes, router markers 48, 1, 1, 0 over four iterations,
and no full reroute.

After the clone was moved to a42fb7b, ``make final`` for each kit confirmed that no ASAP7 stage was out of
date. For IHP it started the ECO stage again, and that run was stopped within seconds: when the ECO stage has
nothing to change it copies 6_1_fill.odb with Tcl's ``file copy``, which keeps the source's time stamp cut to
whole seconds, so make sees 6_2_eco.odb as older than 6_1_fill.odb. The IHP databases and views were not
touched (their time stamps and sizes are those of the build), but the ECO stage's log of the build was
overwritten; its figures are those of ihp-route-10.

Figures
-------

Each table compares the release with release-1.0 and with the run that it should repeat: asap7-route-10 and
ihp-route-10. The tables were written by scripts/report_table.py from the runs' report.json files (the release
runs of release-1.1 and release-1.0, the final runs of asap7-route-10 and ihp-route-10). Setup and hold are the
worst slacks of each mode at each corner, including ports.

``xpic_asap7``: the netlist changed with the register names, so the layout differs from asap7-route-10 in
detail. Placed cells 39,618 to 39,267, cell area 5,817.8 to 5,758.4 um2, wire length 155,927 to 151,929 um,
setup at SS +20.2 to +16.4 ps (now on the CORDIC, ``sincos/pipeline[4].direction[0]`` to
``sincos/pipeline[5].y[16]``), hold at FF +2.6 to +5.3 ps (``scan_in[1]`` into a sample-buffer register).

.. include:: asap7_figures.rst

``xpic_ihp``: every figure equals ihp-route-10; the inputs of its stages did not change.

.. include:: ihp_figures.rst

Pictures
--------

asap7_units.png and ihp_units.png: the final databases' cells coloured by unit (``make unit_picture``).

.. image:: asap7_units.png
   :width: 600

.. image:: ihp_units.png
   :width: 600
