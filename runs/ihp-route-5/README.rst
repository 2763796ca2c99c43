ihp-route-5
===========

The rebuild of ihp-route-4 with the tree stage's fanout split, 7 threads, ``make signoff KIT=ihp``. The split
worked (``clknet_0_combiner/product_clk: 16 loads split under 2 buffers``, and the same on lane 0's operand
branch), and the electrical check passed, but the run ended SIGNOFF FAIL on two causes.

Names
-----

The split named each new buffer and its output net alike (``clock_split_1``). The netlist written from the
database then declared a cell and a wire of one name, which Yosys refuses::

    ERROR: Cannot add cell `\clock_split_1' because a signal with the same name was already created

Sign-off's gate simulation, equivalence, structure, crossings and power checks could not read the netlist, its
extraction left the four nets without parasitics, and the project's scan shift and reset simulations failed to
build. The nets are now named ``clknet_split_N``, as the tree builder names its own.

Setup
-----

Sign-off read -0.006 ns at the slow corner (2 endpoints, TNS -0.009 ns) from ``sincos/cosine[9]`` to
``combiner/rotated_sum[40]``, the CORDIC's result across the die into the derotator. The ECO stage read the same
-0.006 ns after its repair, so flow and sign-off agreed, but global route had read +0.024 ns and so repaired
nothing there:

==================================  =============  ===========
Stage                               WNS (ns)       TNS (ns)
==================================  =============  ===========
placement (3_place)                 -0.010         -0.010
clock tree, repaired (4_cts)        +0.092         0
global route, repaired (5_1_grt)    +0.024         0
flow extraction (6_2_eco, before)   -0.065         -0.078
ECO, repaired (6_2_eco)             -0.006         -0.009
sign-off                            -0.006         -0.009
==================================  =============  ===========

The fitted wire RC reads long nets at global route up to about 0.07 ns optimistic (its fit is a compromise
across net lengths), and this path is one of the longest. Setup repair after the tree, at global route and in
the ECO stage now aims 0.1 ns above zero on IHP (``SETUP_SLACK_MARGIN``) instead of only after the tree. No
useful skew was added. ihp-route-6 is the rebuild.

Other figures of this run: hold +0.048 ns (fast), clock skew 0.162 ns, clock slew 89.8 ps, DRC 0, 31,697
placed cells.
