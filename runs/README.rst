Runs
====

Each row is one build of a kit. Setup figures are at the slow corner (ASAP7 SS, IHP slow) in mode ``func``
with 5% derates and the setup uncertainty. For placed runs they are before the clock tree (ideal clock), from
``make report STAGE=3_place MODE=func``; for routed runs they are sign-off's, with its own extraction, and the
DRC column is sign-off's count in the GDS. Hold figures are at the fast corner. A run that decided something has a
record in the folder of its name, with the placed layout picture and report lines. The IHP placement depends on
the thread count: the CI's validation run of commit ba90cb7 at 3 threads placed IHP at -0.14 ns (TNS -20.4
ns), where ihp-place-8 at 5 threads gave -0.025 ns. ASAP7 gave the same figures at 3 and 5 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - asap7-place-1
     - working tree
     - detailed placement
     - -0.0036
     - n/a
     - n/a
     - not routed
     - not routed
     - 6,608 (synthesis)
     - 62%
   * - asap7-place-2
     - 48e9158
     - detailed placement
     - +0.0355
     - 0
     - -0.00225
     - not routed
     - not routed
     - 6,753
     - 63.6%
   * - ihp-place-1
     - working tree
     - detailed placement
     - -2.80
     - n/a
     - n/a
     - not routed
     - not routed
     - 1.03e6 (synthesis)
     - 62%
   * - ihp-place-2
     - working tree
     - detailed placement
     - -0.90
     - about -300
     - n/a
     - not routed
     - not routed
     - about 970,000
     - 65%
   * - ihp-place-3
     - 80e7259
     - detailed placement
     - -0.382
     - -85.4
     - +0.213 (slow)
     - not routed
     - not routed
     - 960,970
     - 65.6%

   * - ihp-place-4
     - e712993
     - detailed placement
     - -0.696
     - -17.2
     - +0.236 (slow)
     - not routed
     - not routed
     - 967,638
     - 65.6%
   * - ihp-place-5
     - working tree
     - detailed placement
     - -0.60
     - -17.4
     - n/a
     - not routed
     - not routed
     - about 968,000
     - 66%
   * - ihp-place-6
     - working tree
     - detailed placement
     - -0.749
     - -11.4
     - +0.283 (slow)
     - not routed
     - not routed
     - 966,190
     - 65.4%
   * - ihp-place-7
     - working tree
     - detailed placement
     - -0.75
     - -11.4
     - n/a
     - not routed
     - not routed
     - 966,190
     - 65%
   * - ihp-place-8
     - 248b192, 48e9158
     - detailed placement
     - -0.025
     - -0.122
     - +0.087
     - not routed
     - not routed
     - 971,827
     - 65.7%
   * - asap7-route-1
     - working tree
     - GDS and sign-off
     - +0.0331
     - 0
     - +0.0047
     - 0
     - 13,512
     - 7,068
     - 66.6%
   * - asap7-route-2
     - cd829e1, c3a4a6c
     - GDS and sign-off
     - +0.0054
     - 0
     - +0.0032
     - 0
     - 0
     - 7,114
     - 67.0%
   * - asap7-route-3
     - cd829e1, f22d36c
     - GDS and sign-off (pass)
     - +0.0064
     - 0
     - +0.0032
     - 0
     - 0
     - 7,114
     - 67.0%
   * - ihp-route-1
     - cd829e1, c3a4a6c
     - GDS and sign-off
     - -0.524
     - -10.72
     - +0.0211
     - 0
     - 0
     - 1,026,923
     - 69.4%
   * - asap7-route-4
     - abaf0b8
     - GDS and sign-off (pass)
     - +0.0365
     - 0
     - +0.0051
     - 0
     - 0
     - 7,072
     - 66.8%
   * - ihp-route-2
     - abaf0b8
     - GDS and sign-off
     - -0.127
     - -0.52
     - +0.0431
     - 0
     - 0
     - 1,011,572
     - 68.6%
   * - asap7-route-5
     - 2ce81ea (from the ECO stage of asap7-route-4)
     - GDS and sign-off (pass)
     - +0.0365
     - 0
     - +0.0051
     - 0
     - 0
     - 7,072
     - 66.8%
   * - ihp-route-3
     - 2ce81ea (from the ECO stage of ihp-route-2)
     - GDS and sign-off (pass)
     - +0.0098
     - 0
     - +0.0558
     - 0
     - 0
     - 1,011,699
     - 68.6%
   * - ihp-place-9
     - bc26677, TAPS = 6
     - detailed placement
     - -0.01
     - -0.03
     - +0.06
     - not routed
     - not routed
     - 614,682 (floorplan)
     - 62%
   * - ihp-place-10
     - cafd29a (working tree)
     - detailed placement
     - -0.02
     - -0.17
     - +0.05
     - not routed
     - not routed
     - 468,170
     - 61.3%
   * - ihp-place-11
     - cafd29a with a CORDIC fence (working tree)
     - detailed placement
     - -6.81
     - -692.2
     - +0.06
     - not routed
     - not routed
     - 480,108
     - 62.8%
   * - ihp-place-12
     - 9650256 at TAPS = 12
     - detailed placement
     - -0.01
     - -0.12
     - +0.05
     - not routed
     - not routed
     - 703,316 (floorplan)
     - 62%
   * - asap7-place-3
     - 9650256 at TAPS = 6
     - detailed placement
     - +0.0023
     - 0
     - -0.0023
     - not routed
     - not routed
     - 4,439 (floorplan)
     - 62%
   * - ihp-route-4
     - 9650256
     - GDS and sign-off (fail: clock fanout)
     - +0.068
     - 0
     - +0.0525
     - 0
     - 0
     - 499,637
     - 65.4%
   * - asap7-route-6
     - 9650256
     - GDS and sign-off (fail: slew, setup)
     - -0.0147
     - -0.048
     - +0.0063
     - 0
     - 0
     - 6,696
     - 63.3%
   * - ihp-route-5
     - 12e99c7
     - GDS and sign-off (fail: netlist names, setup)
     - -0.006
     - -0.009
     - +0.048
     - 0
     - 0
     - 499,720
     - 65.4%
   * - ihp-route-6
     - cbd7c12, ECO stage of 3a9c170
     - GDS and sign-off (pass)
     - +0.0267
     - 0
     - +0.0495
     - 0
     - 0
     - 499,838
     - 65.4%
   * - asap7-route-7
     - 3a9c170 (from the ECO stage of asap7-route-6)
     - GDS and sign-off (fail: setup, pending)
     - -0.0041
     - -0.0064
     - +0.0054
     - 0
     - 0
     - 6,698
     - 63.3%
   * - ihp-route-7
     - 4674dfe (from the ECO stage of ihp-route-6)
     - GDS and sign-off (pass)
     - +0.0267
     - 0
     - +0.0495
     - 0
     - 0
     - 499,838
     - 65.4%
   * - asap7-route-8
     - 4674dfe (from the ECO stage of asap7-route-6)
     - ECO stage (stopped: script edited while it ran)
     - n/a
     - n/a
     - n/a
     - 0
     - not streamed
     - n/a
     - n/a
   * - asap7-route-9
     - 8bbf65a, clean checkout, from synthesis
     - GDS and sign-off (pass)
     - +0.00395
     - 0
     - +0.0054
     - 0
     - 0
     - 6,698
     - 63.3%
   * - ihp-route-8
     - 8bbf65a, clean checkout, from synthesis
     - GDS and sign-off (pass)
     - +0.0267
     - 0
     - +0.0495
     - 0
     - 0
     - 499,838
     - 65.4%
   * - ihp-route-9
     - 8bbf65a (from the ECO stage of ihp-route-6)
     - GDS and sign-off (pass)
     - +0.0267
     - 0
     - +0.0495
     - 0
     - 0
     - 499,838
     - 65.4%
   * - release-1.0 (``xpic_asap7``)
     - 71827d7, clean clone, from synthesis
     - GDS, sign-off and ``--release`` (pass)
     - +0.00395
     - 0
     - +0.0054
     - 0
     - 0
     - 6,698
     - 63.3%
   * - release-1.0 (``xpic_ihp``)
     - 71827d7, clean clone, from synthesis
     - GDS, sign-off and ``--release`` (pass)
     - +0.0267
     - 0
     - +0.0495
     - 0
     - 0
     - 499,838
     - 65.4%
   * - asap7-route-10
     - 0b202e8 to 6_1_fill, e743149 from the ECO stage; fresh clone
     - GDS and sign-off (open: die-area goal only)
     - +0.0202
     - 0
     - +0.0026
     - 0
     - 0
     - 5,818
     - 64.1%
   * - ihp-route-10
     - e743149, fresh clone, from synthesis
     - GDS and sign-off (pass)
     - +0.0789
     - 0
     - +0.0454
     - 0
     - 0
     - 501,448
     - 65.6%
   * - release-1.1 (``xpic_asap7``)
     - 202bb19 built in a clean clone from synthesis, released as a42fb7b
     - GDS, sign-off and ``--release`` (pass)
     - +0.0164
     - 0
     - +0.0053
     - 0
     - 0
     - 5,758
     - 63.5%
   * - release-1.1 (``xpic_ihp``)
     - 202bb19 built in a clean clone from synthesis, released as a42fb7b
     - GDS, sign-off and ``--release`` (pass)
     - +0.0789
     - 0
     - +0.0454
     - 0
     - 0
     - 501,448
     - 65.6%
   * - asap7-route-11
     - 4fd2bed from 4_cts, on release-1.1's placed database
     - GDS and router probe (0 markers); no sign-off run
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ihp-route-11
     - 4fd2bed from 4_cts, on release-1.1's placed database
     - GDS and router probe (1 marker); no sign-off run
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ihp-route-12
     - ed7b6ac from the route stage, on ihp-route-11's global route
     - GDS and router probe (0 markers); no sign-off run
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - release-1.2 (``xpic_asap7``)
     - 6d44453 built in a clean clone from synthesis, released as b9d80e7
     - GDS, sign-off and ``--release`` (pass), router probe 0 markers
     - +0.0163
     - 0
     - +0.0055
     - 0
     - 0
     - 5,758
     - 63.5%
   * - release-1.2 (``xpic_ihp``)
     - 6d44453 built in a clean clone from synthesis, released as b9d80e7
     - GDS, sign-off and ``--release`` (pass), router probe 0 markers
     - +0.0714
     - 0
     - +0.0460
     - 0
     - 0
     - 501,448
     - 65.6%
   * - asap7-route-12
     - 0790e8f's stage scripts from the pool stage, on 4e7de64's synthesis
     - GDS, sign-off (pass), router probe 0 markers
     - +0.0182
     - 0
     - +0.0035
     - 0
     - 0
     - 5,820
     - 64.2%
   * - ihp-route-13
     - 4e7de64 from the scan stage, on release-1.2's synthesis
     - GDS, sign-off (fail: the netlist held a net and a cell of one name)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ihp-route-14
     - 0790e8f's stage scripts from the pool stage, on ihp-route-13's floorplan
     - GDS, sign-off (record fails on power, 35.98 against 35.13 mW), router probe 0 markers
     - +0.0409
     - 0
     - +0.0369
     - 0
     - 0
     - 506,920
     - 66.3%
   * - release-1.3 (``xpic_asap7``)
     - 0790e8f built in a clean clone from synthesis, released as 159b6e6
     - GDS, sign-off and ``--release`` (pass), router probe 0 markers
     - +0.0182
     - 0
     - +0.0035
     - 0
     - 0
     - 5,820
     - 64.2%
   * - release-1.3 (``xpic_ihp``)
     - 0790e8f built in a clean clone from synthesis, released as 159b6e6
     - GDS, sign-off and ``--release`` (pass), router probe 0 markers
     - +0.0409
     - 0
     - +0.0369
     - 0
     - 0
     - 506,920
     - 66.3%
   * - asap7-bypass-1
     - 3b5d527 to e0053bd, the bypass change on release-1.3's routed database
     - change routed on M1 to M3, sign-off (fail: M2 and M3 corner spacing, then the record alone)
     - +0.0182
     - 0
     - +0.0035
     - 0
     - 1, then 0
     - 5,820
     - 64.2%
   * - ihp-bypass-1
     - 3b5d527 to d3ec6a9, the bypass change on release-1.3's routed database, eight attempts
     - change routed on Metal1 to Metal3 in attempt 8 (18, 3, 1 and 1 markers before), sign-off of d3ec6a9
       (fail: fanout 9 of 8, and the record)
     - +0.0359
     - 0
     - +0.0370
     - 0
     - 0
     - 506,920
     - 66.3%
   * - release-1.4 (``xpic_asap7_bypass``)
     - 9ae9e55 built in a clean clone from synthesis, released as e286925
     - release-1.3 rebuilt, the change, sign-off and ``--release`` of both configurations (pass), router probe 0
       markers
     - +0.0182
     - 0
     - +0.0035
     - 0
     - 0
     - 5,820
     - 64.2%
   * - release-1.4 (``xpic_ihp_bypass``)
     - 9ae9e55 built in a clean clone from synthesis, released as e286925
     - release-1.3 rebuilt, the change, sign-off and ``--release`` of both configurations (pass), router probe 0
       markers
     - +0.0399
     - 0
     - +0.0369
     - 0
     - 0
     - 506,920
     - 66.3%
   * - bench-shift-1
     - a728951, function checks of both levels and of release 1.4's patched copy, no layout
     - bench, coverage and mutants of the four configurations (pass); the RTL of 2bda575 stops on an assertion
       in each of ``test=shift`` and ``test=reset_random`` at seeds 1 and 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release-1.5 (``xpic_asap7_bypass``)
     - 6c9affb built in a clean clone from synthesis, released as 961e801
     - release-1.3 and release-1.4 rebuilt exactly, sign-off and ``--release`` of both configurations with
       ``scan_en`` timed in mode ``shift`` (pass)
     - +0.0182
     - 0
     - +0.0035
     - 0
     - 0
     - 5,820
     - 64.2%
   * - release-1.5 (``xpic_ihp_bypass``)
     - 6c9affb built in a clean clone from synthesis, released as 961e801
     - release-1.3 and release-1.4 rebuilt exactly, sign-off and ``--release`` of both configurations with
       ``scan_en`` timed in mode ``shift`` (pass)
     - +0.0399
     - 0
     - +0.0369
     - 0
     - 0
     - 506,920
     - 66.3%

bench-shift-1 checks function alone: the case ``test=shift``, the RTL checks that stand off in shift and
before the first reset, and run ``test=reset`` at random seed 5, which catches the output stage's
``valid_enable`` mutant on IHP (record in the folder bench-shift-1).

Release 1.5 is the run release-1.5: both levels from synthesis in one clean clone of commit 6c9affb, which
rebuilds the databases of releases 1.3 and 1.4 exactly and signs all four configurations off with ``scan_en``
timed in mode ``shift``. All four ``signoff run --release`` pass at 961e801, which updates the four records in
runs/signoff.csv (record in the folder release-1.5). A first build at 2a81e71 was stopped: a register for the RTL
checks alone, though swept, reordered one compressor's cells in synthesis, and the IHP bypass ECO stage failed on
the layout built from it.

Release 1.4 is the run release-1.4: both levels from synthesis in one clean clone of commit 9ae9e55, which
builds release 1.3 exactly and then the bypass change on its routed databases, on spare cells and the lowest
three metal layers (findings R6-3 and R6-4). All four ``signoff run --release`` pass at e286925, which adds
the records of the two bypass configurations to runs/signoff.csv (record in the folder release-1.4). The
trials before it, asap7-bypass-1 and ihp-bypass-1, decided how the change's route holds the other nets and is
checked; a first build of the release at 8a8c01c read 7 markers of the router probe on IHP, which decided that
the held clock trunks keep their rule's spacing.

Release 1.3 is the run release-1.3: both levels from synthesis in one clean clone of commit 0790e8f, which puts
a pool of spare cells into the base layers (28 islands of 15 cells on ASAP7, 18 on IHP) and counts it in the
floorplan check (findings R6-1 and R6-2). Both ``signoff run --release`` pass at 159b6e6, which adds both
records to runs/signoff.csv (record in the folder release-1.3). The trials before it, asap7-route-12 and
ihp-route-13 and 14, gave the same sign-off figures from the pool stage on; ihp-route-13 failed sign-off on a net and a
cell of one name, which decided the tie nets' names.

Release 1.2 is the run release-1.2: both levels from synthesis in one clean clone of commit 6d44453, which holds
the clock trunks' non-default rule on the clock routing layers alone and has the route stage read its result
back, so that the router probe of each final database reads no marker (finding R5-2). Both ``signoff run
--release`` pass at b9d80e7, which adds both records to runs/signoff.csv (record in the folder release-1.2). The
trials before it, asap7-route-11 and ihp-route-11 and 12, started from release-1.1's placed databases and have
no sign-off run; their records give the probe counts and the flow's own figures.

Release 1.1 is the run release-1.1: both levels from synthesis in one clean clone of commit 202bb19, which names
the ASAP7 registers in synthesis so that the RTL check proves every compare point, with the refrozen ASAP7
outline locked. Both ``signoff run --release`` pass at a42fb7b, which adds the ASAP7 record to runs/signoff.csv
(record in the folder release-1.1). The IHP figures equal ihp-route-10; the ASAP7 layout differs from
asap7-route-10 with the netlist.

Release 1.0 is the run release-1.0: both levels from synthesis in one clean clone of commit 71827d7, both
``signoff run --release`` passing, every figure equal to asap7-route-9 and ihp-route-8 (record in the folder
release-1.0). Before it, the signed-off runs were asap7-route-9 and ihp-route-9, both with the stage scripts of commit 8bbf65a. Two
clean checkouts of that commit at 7 threads repeated the recorded builds: asap7-route-9 equals asap7-route-6 in
every stage figure up to the ECO stage, and ihp-route-8 equals ihp-route-6 in every sign-off figure. The
record of ihp-route-7 to 9 is in the folder ihp-route-9.

After the release, asap7-route-10 and ihp-route-10 rebuilt both levels for the ASAP7 area recovery (constants
folded, outline refrozen at 138.240 x 69.120 um, ``instance_id`` registered, ECO routing fixed). They were not
released, since the locked ASAP7 die-area goal was then still the release-1.0 outline; release 1.1 followed.

Runs marked 'working tree' were made from states that were never committed as such. The first three have no
record. ihp-place-9 to 12 and asap7-place-3 are at TAPS = 6 unless marked, with the floorplan's cell area
where the outline was computed. ihp-place-5 to 7 differ from their neighbours by one change each, given in the ihp-place-8 record. In
asap7-place-1 the east main pins missed their west partners, because the pin script looked names up by glob
(``main_in_i[1]`` matched ``main_in_i[13]``), and the floorplan check failed on the offset. ihp-place-1 mapped
with ABC's area script, which built the prefix adders as ripple chains. ihp-place-2 mapped with the speed
script and left the LMS update (add, shift by the step exponent, saturation and tap write) 0.9 ns short.
