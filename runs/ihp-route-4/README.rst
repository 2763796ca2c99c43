ihp-route-4
===========

IHP SG13G2 at 6.0 ns, the first routed build at TAPS = 6 on the frozen outline (die 1,262.520 x 631.260 um):
RTL of commit bc26677, stage scripts of commit 9650256 with the fitted wire RC and without useful skew, 7 threads,
``make signoff KIT=ihp``. The run ended SIGNOFF FAIL on one check::

    FAIL  electrical   13 of 19 items passed
      fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_combiner/product_clk/X 16 (at most 8),
      clkbuf_0_lanes[0].mac_unit/operand_clock/X 16 (at most 8)

The same two pins failed in both modes at all three corners. Every other check passed: setup +0.068 ns (slow),
hold +0.052 ns (fast), clock skew 0.158 ns, clock slew 80.8 ps, DRC 0, LVS and antennas clean, drop 0.13%.

Cause
-----

Two gated branches, the combiner's products and lane 0's MAC operands, had 16 leaf clusters each. Their trunks
were short enough to need no repeater, and the tree builder hung all 16 leaf buffers on the branch's first
buffer. The kit's Liberty limits every output to a fanout of 8, clock nets included, and the tree builder's
cluster size applies to the leaves only. At TAPS = 12 the same branches were long enough to get repeaters.

Fix
---

The tree stage now splits every clock net with more loads than ``CTS_MAX_FANOUT`` (8 on IHP) into groups from
west to east, each under a new buffer of the tree's kind placed at its loads' centre, before the branches are
balanced. ihp-route-5 is the rebuild.

Correlation
-----------

Worst setup slack at the slow corner, in mode ``func``, of this run (``scripts/correlation.py``):

==================================  =============  ===========
Stage                               WNS (ns)       TNS (ns)
==================================  =============  ===========
placement (3_place)                 -0.010         -0.010
clock tree, repaired (4_cts)        +0.094         0
global route, repaired (5_1_grt)    +0.023         0
flow extraction (6_2_eco, before)   -0.015         -0.015
ECO, repaired (6_2_eco)             +0.068         0
sign-off                            +0.068         0
==================================  =============  ===========

Global route lies 45 ps, 0.75% of the period, from sign-off, against 266 ps (4.4%) in ihp-route-2 before the
wire RC was fitted.
