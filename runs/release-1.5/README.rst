release-1.5
===========

Release 1.5 of both levels in both configurations: the layouts of release 1.4 (``xpic_KIT_bypass``) and of
release 1.3 (``xpic_KIT``) signed off again with ``scan_en`` timed in mode ``shift``, the Liberty views and
hand-off SDC written with ``scan_en`` free, and the RTL checks, bench runs and specification of the release. The
release commit is 961e801. Both levels were built in one fresh clone of commit 6c9affb, with build/ linked to a
new, empty folder, at 7 threads, side by side on their own cores. 961e801 differs from 6c9affb only in
runs/signoff.csv, which the ``--record`` runs below wrote and which no stage reads.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=7-13
    signoff run signoff/xpic_ihp.toml --record --out build/signoff/record_ihp                   # taskset -c 7-13
    signoff run signoff/xpic_ihp_bypass.toml --record --out build/signoff/record_ihp_bypass     # taskset -c 7-13
    signoff run signoff/xpic_asap7.toml --record --out build/signoff/record_asap7               # taskset -c 0-6
    signoff run signoff/xpic_asap7_bypass.toml --record --out build/signoff/record_asap7_bypass # taskset -c 7-13
    # runs/signoff.csv committed as 961e801; the clone moved to 961e801
    signoff run signoff/xpic_KIT.toml --release --out build/signoff/release_KIT                 # each level
    signoff run signoff/xpic_KIT_bypass.toml --release --out build/signoff/release_KIT_bypass   # each level

``make signoff`` took 109 minutes on ASAP7 and 60 on IHP, side by side. Both ended with exit 2, on the record
alone: each of the four configurations passed every other check (27 and 28 on ASAP7, 28 and 29 on IHP), and
failed its record on two figures, which timing ``scan_en`` moves by design:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xpic_asap7``
     - ``xpic_asap7_bypass``
     - ``xpic_ihp``
     - ``xpic_ihp_bypass``
   * - exceptions (release 1.4 record)
     - 1 (2)
     - 1 (2)
     - 1 (2)
     - 1 (2)
   * - timed endpoints (release 1.4 record)
     - 17,703 (14,106)
     - 17,705 (14,108)
     - 12,773 (10,188)
     - 12,775 (10,190)

The exception that left is the case analysis of ``scan_en`` in mode ``shift``. The new endpoints are the pins that
``scan_en`` drives: 3,597 scan enables and clock-gate test pins on ASAP7 and 2,585 on IHP, spare flops included.
Every other recorded figure (cells, areas, wire length, power, setup and hold slack, bench figures) equals release
1.4's record. The own checks of all four databases passed. The ``--record`` runs took 9 minutes each on IHP, one
after the other, and 9 and 10 minutes on ASAP7, side by side.

Verdicts
--------

``--release`` runs at 961e801::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_asap7_bypass: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp_bypass: 30 passed; not applicable: macros, rebuilt, levels, faults

All four ran with nothing pending (signoff/pending absent). The ``--release`` runs of ASAP7 took 10 minutes each,
side by side on cores 0-6 and 7-13; IHP took 29 minutes on one core (14) and, for the bypass configuration, 5
minutes on cores 7-13.

The same layouts
----------------

The RTL of the release differs from release 1.4's only in lines that synthesis does not see: the checks'
flag and the assertions stand under ``ifndef SYNTHESIS`` (``read_slang`` of the flow runs with ``-D
SYNTHESIS`` and ``--ignore-assertions``), and xpic_booth_multiplier.sv, which nothing instantiated, is gone.
Synthesized in separate folders, 6c9affb and 2bda575 give netlists that are equal once the source-line
attributes are taken out, on both levels. Every stage of the flow then rebuilt release 1.3's databases, and the
bypass ECO stage wrote the same log lines as in release-1.4 (``FLW-0808`` to ``FLW-0827``: the same spares, 22
nets routed whole and 4 branches on ASAP7, 20 and 4 on IHP, 0 of 39,247 and 31,822 untouched nets with other
wires).

A first build at 2a81e71, with the flag in synthesis's view, was stopped. The flag's register is swept, but
it renumbered synthesis's internal names, and one compressor of each level came out with its cells in another
order: lane 1's imaginary LMS tree on ASAP7 (178 cells, the same kinds and connections under other names). The
IHP layout built from it was no longer release 1.3's, and the bypass ECO stage, whose recipe names release 1.3's
cells and nets, stopped there after three rounds with 18 markers on the change's nets (``FLW-0869``). The guard
went in at d6ca9ba.

``scan_en`` at sign-off
-----------------------

Worst slack of the paths from ``scan_en`` in mode ``shift``, read from sign-off's timing tables
(timing/shift/CORNER/sta.tsv, the endpoints whose worst path starts at ``scan_en``), without and with the
bypass change:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - setup
     - hold
     - hold, bypass configuration
     - endpoint of the worst hold
   * - ``xpic_asap7``, SS
     - +5.392 ns
     - +54.0 ps
     - +53.7 ps
     - ``spare_04_flop_0/SE``
   * - ``xpic_asap7``, TT
     - +5.529 ns
     - +32.4 ps
     - +32.4 ps
     - ``spare_04_flop_0/SE``
   * - ``xpic_asap7``, FF
     - +5.598 ns
     - +23.5 ps
     - +24.3 ps
     - ``spare_11_flop_1/SE``
   * - ``xpic_ihp``, slow
     - +8.658 ns
     - +316.7 ps
     - +316.5 ps
     - ``spare_14_flop_1/SCE``
   * - ``xpic_ihp``, typical
     - +9.859 ns
     - +178.1 ps
     - +178.0 ps
     - ``spare_14_flop_1/SCE``
   * - ``xpic_ihp``, fast
     - +10.542 ns
     - +83.5 ps
     - +83.4 ps
     - ``spare_14_flop_1/SCE``

The flow times ``scan_en`` as data with the functional constraints and repairs its hold there, so nothing
needed repair, and no ECO was made. The spare flops, on the ungated tree and so the earliest registers, hold
the worst margins.

Views
-----

The Liberty views now carry ``scan_en``'s setup and hold at the pin (the integration notes, Timing views, give
them by corner). Their check against the routed block matched 646 arcs at each corner of each level and
configuration, with no arc on one side only; the worst difference stayed on the outputs (3.86 ps on ``scan_out[3]`` at SS
on ASAP7, 1.38 ps on ``error_i[0]`` at slow on IHP). The hand-off SDC of both modes matched the block's
constraints within 0.002 ps at every port and corner on both levels and in both configurations. On ASAP7 the
hand-off sessions read the kit's own Liberty: with ``scan_en`` free, OpenSTA clocks the registers behind the
clock gates (checked at SS on lane 0's ``acc_sum_r[5]``, which has no clock with ``scan_en`` held at 1).

Not run
-------

No layout picture is new, since the layouts are release 1.3's and release 1.4's (runs/release-1.3 and
runs/release-1.4 have them).
