ihp-route-11 and ihp-route-12
=============================

IHP SG13G2 at 166 MHz, TAPS = 6, after release 1.1: the clock trunks' non-default rule (finding R5-2). Two
trials from the placed database of release-1.1 at 7 threads, in a copy of its build folder, not released and
without a sign-off run: ihp-route-11 from 4_cts at commit 4fd2bed, ihp-route-12 from the route stage at commit
ed7b6ac. Release-1.2 rebuilt the level from synthesis.

Probe of release-1.1
--------------------

The router probe (``make route_probe``, as in the asap7-route-11 record) of the release-1.1 databases at 3
threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers
     - Metal1
     - Metal2
     - Metal3
     - Metal4 and Metal5
   * - 5_2_drt (after the route stage)
     - 368
     - 337
     - 30
     - 1
     - 0
   * - 6_1_fill (after the fill stage)
     - 375
     - 344
     - 30
     - 1
     - 0

Each marker has one of the 170 trunk nets on one side. On Metal1, 162 are against a cell's pin or obstruction
and the rest against the rails or the trunk alone: 117 markers name only the trunk in the route stage's
database and name the supply net beside it after the fill stage, which adds 7 more. On Metal2 and Metal3 they
are against signal wires, other clock nets and the trunk itself. The route stage had ended with 0 markers. Every
marker lies within 1.25 um of a pin of its trunk, 361 of them within 0.05 um. The cause is the one found on
ASAP7: the router tapers a trunk's rule near the pins, saves those stubs without their rule and reads every
stub back under the full rule. The tree builder's rules double the spacing on every layer (0.36 um on Metal1,
0.42 um on Metal2 to Metal5).

ihp-route-11: rule on the clock layers
--------------------------------------

With the rule held on the clock routing layers alone (Metal3 to Metal5) and the kit's rules below, the probe of
the final database read 1 marker:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clknet_0_sample_buffer\/entry\[18\].entry_clock net:sample_buffer/net11647
   	bbox = (216.1000, 81.5800) - (216.3900, 81.8000) on Layer Metal3

It is the Metal3 marker that release-1.1 had at the same place. The trunk comes down from Metal4 to the input of
``clkbuf_2_1__f_sample_buffer/entry[18].entry_clock`` through a stack of Via3, Via2 and Via1 at (216.96, 81.48)
um. The stack's Metal3 landing is tapered in the route and saved without the rule, and a signal wire runs on
Metal3 at x = 216.0 um, 0.29 um from it against the rule's 0.42 um. Metal3 carries more than half of the trunks'
path points on the clock layers (1,805 of 3,056), so the rule stays there.

ihp-route-12: the route read back
---------------------------------

The route stage now reads its own result back as a later session will: it saves the database, runs the probe on
it in a session of its own, and routes again, in another session, the signal and clock nets that the markers
name beside a trunk, against every other wire as saved (flow/scripts/route_again.tcl); up to three rounds. In
ihp-route-12:

.. code-block:: text

   [INFO FLW-0646] read back, round 0: 1 markers, 1 nets to route again
   [INFO FLW-0642] 1 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0646] read back, round 1: 0 markers, 0 nets to route again

The net was ``sample_buffer/net11647``. Each read-back took 40 seconds and the route again 41 seconds. The ECO
stage found nothing to repair. The probe of the final database: ``PROBE PASS: 0 router markers`` (170 nets under
their rules). That session's check of the other nets' wires compared their encoding and listed the 170 trunks
(the rule written back on their stubs); it compares segments and vias since commit 6d44453.

.. image:: release-1.1_clock.png
   :width: 600

The release-1.1 filled database with its 375 probe markers (``make clock_picture``).
