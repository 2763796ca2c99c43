Integration notes
=================

Milksnake-XPIC goes to chip integration as two hard macros built from one RTL: ``xpic_asap7`` at 1.0 GHz, of
which the E-band modem die places 8 in one column, and ``xpic_ihp`` at 6.0 ns, of which the licensed-band modem
die places 2. Both macros are cell ``xpic``. Each has one clock, ``clk``, one synchronous reset, ``rst_n``, and
8 scan chains. Every functional input is registered at the boundary and every output comes straight from a
register, so the top sees only register-to-pin and pin-to-register paths.

The two levels differ in their number of taps, TAPS, which sets the number of lanes of six taps each. Both
have the same ports, pin order and layers. The figures below come from release 1.3 (run release-1.3, commit
159b6e6) and hold for release 1.4 as well, which adds one configuration bit on metal alone and puts one spare
flop of each level to work as its register (Bypass below).
Release 1.3 adds a spare pool to the base layers of both (Spare pool below), at the ASAP7 outline refrozen for the netlist with its constants folded, and each table names its
run. Release 1.0 (commit 71827d7) had an ASAP7 outline of 149.040 x 74.520 um; its figures are in
runs/release-1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - TAPS
     - Lanes
     - Die
     - Placed cells
     - Registers
     - Run
   * - ``xpic_asap7``
     - 12
     - 2
     - 138.240 x 69.120 um (release 1.0: 149.040 x 74.520 um)
     - 39,827 with the spare pool, 39,295 without (release 1.2: 39,266; release 1.0: 45,353)
     - 3,445, and 56 spare flops (release 1.0: 3,461)
     - release-1.3
   * - ``xpic_ihp``
     - 6
     - 1
     - 1,262.520 x 631.260 um
     - 32,107 with the spare pool, 31,747 without (release 1.2: 31,743; release 1.0: 31,709)
     - 2,474, and 36 spare flops (release 1.0: 2,470)
     - release-1.3

Views
-----

``make views KIT=asap7`` (or ``KIT=ihp``) writes the views of the final database into the build's views folder
and checks them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``xpic.gds``
     - the routed block with its cells
   * - abstract
     - ``xpic.lef``
     - outline, pins and supply straps, and obstructions over every layer that the block uses
   * - netlist
     - ``xpic.v``
     - the final netlist, flat
   * - timing, late
     - ``xpic_CORNER.lib``
     - port arcs and insertion delay for max analysis
   * - timing, early
     - ``xpic_CORNER_early.lib``
     - the same for min analysis
   * - parasitics
     - ``xpic_CORNER.spef``
     - extracted from the final database, scaled to the corner
   * - constraints
     - ``xpic_MODE_CORNER.sdc``
     - the block's constraints of mode ``func`` or ``shift`` at the corner, in plain numbers

CORNER is SS, TT and FF on ASAP7 and slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C on IHP.

Pins
----

Every signal pin sits on an edge and is one rectangle. Horizontal pins are on M4 (ASAP7) and Metal3 (IHP),
vertical pins on M5 and Metal2. The west edge carries, from north to south, the main stream, the phase and the
cross-polarized samples. The east edge carries the main stream and then the decision and error, and each
``main_out_*`` pin sits at exactly the height of its ``main_in_*`` partner, so a straight horizontal wire joins
the block to the source and sink of its stream. ``clk`` is at the middle of the north edge. The south edge
carries, from west to east, ``rst_n`` and ``instance_id`` and then each chain's ``scan_in`` and ``scan_out``, with
``scan_en`` in the middle. ``scan_en`` is at the same x as ``clk``. The meaning of every port is given in the
Milksnake-XPIC interface description (Ports).

The tables are generated from the LEF abstract by ``make pin_table KIT=... RUN_NAME=...``.

ASAP7
~~~~~

The ASAP7 tables are from the abstract of run release-1.3; the pins are those of release 1.2.

.. include:: generated/pins_asap7.rst

IHP
~~~

The IHP tables are from the abstract of run release-1.3; the pins are those of release 1.2.

.. include:: generated/pins_ihp.rst

Supply
------

The ASAP7 supply pins are the M6 straps, 12 for VDD and 13 for VSS (release-1.3; 13 and 14 in release 1.0),
horizontal across the block at 5.4 um per net. The chip owns M7 and above, so its M7 straps drop onto them. The IHP supply pins are the TopMetal1 straps,
16 for VDD and 17 for VSS, vertical across the block at 75.6 um per net, and TopMetal2 is left to the chip. The
block's drop was computed with every pin shape held at the ideal supply, so the chip must feed every strap.

The block's own static drop and its supply current at the typical corner, with the workload of the testbench
(one symbol every 6 cycles at the full clock), are given below. Power and drop are from sign-off. The pin current
is the power divided by the typical supply, 0.7 V on ASAP7 and 1.2 V on IHP, and is the current of each rail
summed over its pins. Sign-off takes the switching activity from a simulation without cell delays, so the power
leaves out glitches. The chip's grid takes the rest of the 3% budget of each rail, so the chip's own drop at the
block's supply pins must stay under 3% less the block's share.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (TT, workload)
     - Pin current
     - Drop on VDD
     - Drop on VSS
     - Budget of the block's grid
     - Run
   * - ``xpic_asap7``
     - 17.2 mW
     - 24.5 mA at 0.7 V
     - 0.48% (3.37 mV)
     - 0.38% (2.66 mV)
     - 1%
     - release-1.3
   * - ``xpic_ihp``
     - 36.0 mW
     - 30.0 mA at 1.2 V
     - 0.13% (1.61 mV)
     - 0.12% (1.47 mV)
     - 1%
     - release-1.3

Arrays
------

Both products place their instances in one column, each instance unflipped, with the same x and a fixed
pitch in y. Every instance's west inputs then face the sources of its streams and its east outputs their
sinks, and the gap between two instances holds the clock pin of the lower one and the south pins of the upper
one, 23 pins in all. The keep-out is the least gap. It gives each of those pins a horizontal track of its own
on the layer of the east and west pins, and one more track at each row of pins for the vias, which is 25
tracks: 1.2 um of M4 on ASAP7 and 10.5 um of Metal3 on IHP. Half of the keep-out belongs to the pins of each
neighbour, since ``clk`` of one instance faces ``scan_en`` of the next at the same x. The pitch is the block's
height and the keep-out, rounded up to a step that keeps every instance on the chip's tracks of the east and
west pins and on the standard-cell rows.

.. list-table::
   :header-rows: 1

   * - Product
     - Instances
     - Keep-out
     - Step
     - Pitch
     - Gap
     - Array
     - Run
   * - E-band modem (ASAP7)
     - 8 in a column
     - 1.2 um
     - 2.16 um (M4 tracks 0.048 um, rows 0.27 um)
     - 71.28 um (release 1.0: 77.76 um)
     - 2.16 um (release 1.0: 3.24 um)
     - 138.24 x 568.08 um
     - release-1.3
   * - licensed-band modem (IHP)
     - 2 stacked
     - 10.5 um
     - 3.78 um (Metal3 tracks 0.42 um, rows 3.78 um)
     - 642.60 um
     - 11.34 um
     - 1,262.52 x 1,273.86 um
     - release-1.3

The two IHP instances are stacked rather than placed side by side. Side by side, the inputs of the eastern
instance would face the outputs of the western one, and its streams would have to cross the other instance,
over which only TopMetal2 is free. Stacked, both keep their west inputs and east outputs on the column's sides,
as on ASAP7.

The chip feeds the supply straps from the layer above, M7 on ASAP7 and TopMetal2 on IHP, since the abstract's
obstructions cover the rest of the strap layer and the straps end inside the outline. In the ASAP7 column the
M6 straps of every instance span the same x (0.972 to 137.214 um from the instance's origin; 148.014 um in release 1.0), so every M7 strap
of the chip crosses all eight. In the IHP column the TopMetal1 straps of both instances lie at the same x, so
both take the same via pattern from the chip's TopMetal2 straps.

``make array KIT=...`` builds the product's array from the LEF abstract in OpenROAD and checks that the pitch is
a multiple of the step, that no two instances overlap or come closer than the keep-out, that in front of every
signal pin a strip as wide as the pin and half the keep-out deep is free of every neighbour's shapes and pin
strips on the pin's layer, and that the supply straps of all instances are in line and free of the block's
shapes on the layer above. ``ARRAY_PITCH`` replaces the derived pitch for a trial.

Clock
-----

``clk`` drives every register through the block's tree, which is balanced at the register clock pins through the
clock gates. A top balances its own tree against the block's insertion delay, which each Liberty view states.
The specification's limits at every corner are 350 ps of insertion and 80 ps of skew on ASAP7, and 2.7 ns and
0.5 ns on IHP.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Insertion
     - Mean register arrival
     - Skew at the registers
     - Run
   * - ``xpic_asap7``
     - SS
     - 295.6 ps
     - 269.1 ps
     - 46.2 ps
     - release-1.3
   * - ``xpic_asap7``
     - TT
     - 217.3 ps
     - 196.3 ps
     - 34.8 ps
     - release-1.3
   * - ``xpic_asap7``
     - FF
     - 178.0 ps
     - 156.9 ps
     - 33.1 ps
     - release-1.3
   * - ``xpic_ihp``
     - slow
     - 1.85 ns
     - 1.77 ns
     - 0.15 ns
     - release-1.3
   * - ``xpic_ihp``
     - typical
     - 1.17 ns
     - 1.12 ns
     - 0.10 ns
     - release-1.3
   * - ``xpic_ihp``
     - fast
     - 0.79 ns
     - 0.76 ns
     - 0.08 ns
     - release-1.3

Insertion and mean are late arrivals at the register clock pins with the 5% late derate of the block's
constraints, by scripts/clock_tree.tcl with extracted parasitics, and the skew is the spread of those late
arrivals, spare flops included. No register is clocked early or late on purpose. The spare flops sit on the
ungated tree and are the earliest registers of the ASAP7 block (249.4 ps at SS, against 254.2 ps for the
earliest register of release 1.2), which widens its skew.

The tree's upper nets, half of each tree's levels from the root, are routed at twice the kit's spacing on the
clock routing layers (M4 to M6 on ASAP7, Metal3 to Metal5 on IHP). The stubs down to the cell pins and the leaf
nets are on the kit's rules. The extracted parasitics in the views are those of the wires as routed. The
router, given each final database back with nothing changed, finds no wire inside a trunk's rule (release-1.3,
0 markers on both levels), so the trunks keep that spacing in the GDS as the database states it. Sign-off
times no crosstalk, and its routing check holds the trunks to the kit's spacing only.

Port timing
-----------

Every port delay in the block's constraints counts from the mean arrival of ``clk`` at the block's registers at
each corner and mode, not from the ``clk`` pin. A top that balances its tree against the block's insertion
delay keeps that convention, so its registers switch together with the block's and the budgets below hold
between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Input delay, main stream, phase and south pins
     - Input delay, cross-polarized samples
     - Output delay
     - Hold (input and output)
   * - ``xpic_asap7``
     - 400 ps (40%)
     - 550 ps (55%)
     - 450 ps (45%)
     - 0
   * - ``xpic_ihp``
     - 2.4 ns (40%)
     - 3.3 ns (55%)
     - 2.7 ns (45%)
     - 0

The constraints find the reference at run time. They take the register clock pin whose arrival is nearest the
mean at that corner and refer each delay to its arrival, late for ``-max`` and early for ``-min``. The
sign-off installation supplies that helper, so the hand-off SDC resolves it into numbers at the ``clk`` pin: an
input delay adds the reference register's arrival at that corner, and an output delay subtracts it. Each file
names the reference register and its early and late arrival in a comment above the port delays. The table gives
those arrivals and the resolved delays of mode ``func``, rounded to 1 fs on ASAP7 and 1 ps on IHP. The input
``-min`` applies to every input, the samples included.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Reference arrival, early and late
     - Input ``-max``, west and south
     - Input ``-max``, samples
     - Input ``-min``
     - Output ``-max``
     - Output ``-min``
     - Run
   * - ``xpic_asap7``
     - SS
     - 227.076 ps, 267.705 ps
     - 667.705 ps
     - 817.705 ps
     - 227.076 ps
     - 182.295 ps
     - -227.076 ps
     - release-1.3
   * - ``xpic_asap7``
     - TT
     - 166.285 ps, 196.129 ps
     - 596.129 ps
     - 746.129 ps
     - 166.285 ps
     - 253.871 ps
     - -166.285 ps
     - release-1.3
   * - ``xpic_asap7``
     - FF
     - 133.957 ps, 156.678 ps
     - 556.678 ps
     - 706.678 ps
     - 133.957 ps
     - 293.322 ps
     - -133.957 ps
     - release-1.3
   * - ``xpic_ihp``
     - slow
     - 1.603 ns, 1.772 ns
     - 4.172 ns
     - 5.072 ns
     - 1.603 ns
     - 0.928 ns
     - -1.603 ns
     - release-1.3
   * - ``xpic_ihp``
     - typical
     - 1.012 ns, 1.119 ns
     - 3.519 ns
     - 4.419 ns
     - 1.012 ns
     - 1.581 ns
     - -1.012 ns
     - release-1.3
   * - ``xpic_ihp``
     - fast
     - 0.684 ns, 0.756 ns
     - 3.156 ns
     - 4.056 ns
     - 0.684 ns
     - 1.944 ns
     - -0.684 ns
     - release-1.3

The hand-off SDC also carries the clock with its uncertainty and propagation, on-chip variation with the 5%
derates, case analysis of ``scan_en`` in mode ``func``, and the boundary drivers and loads of the block's
constraints. With the hand-off netlist and the corner's SPEF it gives the block's own timing of that mode and
corner. ``make views`` reads each file in a fresh OpenSTA session with only the netlist, the SPEF and the kit's
Liberty and compares the worst setup and hold slack of every port, and the worst slack of the block, with the
block's own constraints on the final database. The check fails on a difference above 10 ps (ASAP7) or 60 ps (IHP),
on a port timed on one side only, or on a register that no clock reaches. On the databases of both levels in
release-1.3 and release-1.5 every port matched within 0.002 ps in both modes at all three corners.

Timing views
------------

Each corner has two Liberty views, written from the routed block in a session of that corner alone:
``xpic_CORNER.lib`` for late (max) analysis and ``xpic_CORNER_early.lib`` for early (min) analysis. A top
reads them as a pair, for example ``read_liberty -max xpic_SS.lib`` and ``read_liberty -min
xpic_SS_early.lib`` in OpenSTA. The two differ only in the clock-to-output tables: the block's early
clock-to-output is shorter than its late one by more than the derates give (the early slews on the tree), and
one table cannot carry both. The setup and hold constraints and the insertion delays in both views take the
block's derated values at that corner. The arcs count from the ``clk`` pin, so a top that reads the views with
its tree balanced against the stated insertion delay times the block's ports under the convention above. The
views are written without a driving cell on the clock port, and the top applies its own derates (5% early and
late) to the arcs. Every port arc and the insertion delay match the routed block within 3.9 ps on ASAP7
(release-1.3, on ``scan_out[3]``, against a tolerance of 10 ps) and 1.4 ps on IHP (release-1.3, on
``error_i[0]``, against 60 ps) at all three corners.

The views time ``scan_en`` like any other input, so they give its setup and hold at the pin, counted from the
``clk`` pin, into the scan enables and clock-gate test pins that it drives directly. The hold is large because
the block's clock insertion delay is longer than the path from ``scan_en`` to those pins: a top must hold
``scan_en`` steady at the pin for that long after the clock edge at ``clk``. The table gives the views of the
bypass configuration (build/bypass/KIT/views), whose figures differ from those without the bypass change by at
most 0.2 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - ``scan_en`` setup, rise and fall
     - ``scan_en`` hold, rise and fall
     - Run
   * - ``xpic_asap7``
     - SS
     - 324.2 ps, 311.0 ps
     - 135.7 ps, 144.5 ps
     - release-1.5
   * - ``xpic_asap7``
     - TT
     - 248.1 ps, 253.9 ps
     - 105.4 ps, 112.4 ps
     - release-1.5
   * - ``xpic_asap7``
     - FF
     - 205.7 ps, 222.2 ps
     - 87.2 ps, 92.3 ps
     - release-1.5
   * - ``xpic_ihp``
     - slow
     - 1.483 ns, 1.403 ns
     - 1.102 ns, 1.119 ns
     - release-1.5
   * - ``xpic_ihp``
     - typical
     - 0.897 ns, 0.844 ns
     - 0.715 ns, 0.715 ns
     - release-1.5
   * - ``xpic_ihp``
     - fast
     - 0.554 ns, 0.523 ns
     - 0.505 ns, 0.511 ns
     - release-1.5

Reset
-----

``rst_n`` is synchronous and active low, and must stay low for at least 4 cycles with ``scan_en`` low. It is
registered once at the boundary before it reaches the control registers, the taps and the sample buffer, while the
boundary valid registers take it directly, so the ports refuse a word in exactly the cycles in which ``rst_n`` is
low. ``instance_id`` is a static strap that names the instance in configuration packets. A register at the
boundary loads it in every cycle and has no reset, so the strap must be stable from the first cycle of reset: the
register then holds it from the second cycle, before the first packet can be taken. The specification (Reset)
gives the state after reset, and the specification (Configuration packets) the packets.

Test
----

``scan_en`` high selects shift. It drives every scan enable and every clock gate's test enable directly, with
no register. Shift runs at 100 MHz (ASAP7) and 50 MHz (IHP) through 8 chains from ``scan_in[i]`` to
``scan_out[i]``. ASAP7 scan flops have only an inverting output, so a chain inverts its data once for each flop.
Every register is a scan flop on a chain, and so is every spare flop of the pool (Spare pool below), so the
chains are longer from release 1.3 on and a pattern generator must take the new chain order from the netlist.

In mode ``shift`` the block's constraints and the hand-off SDC time the chains and ``scan_en`` itself at the
shift period. ``scan_en`` is an input like any other there, with 40% of the period as its input budget, and
reaches every scan enable and every clock gate's test enable, so a top times its scan enable into the block as
it rises into shift and falls for a capture. The Liberty views carry its setup and hold at the pin (Timing
views above). Sign-off's worst hold slack from ``scan_en`` is +23.5 ps on ASAP7 and +83.5 ps on IHP, both at the
fast corner, and its setup slack is over 5 ns on both (release-1.5, without the bypass change; with it +24.3
and +83.4 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Scan flops
     - Shift clock
     - Run
   * - ``xpic_asap7``
     - 8
     - 437 or 438 (release 1.2: 430 or 431)
     - 3,501, of them 56 spare flops (release 1.2: 3,445)
     - 100 MHz
     - release-1.3
   * - ``xpic_ihp``
     - 8
     - 313 or 314 (release 1.2: 309 or 310)
     - 2,510, of them 36 spare flops (release 1.2: 2,474)
     - 50 MHz
     - release-1.3

The floorplan check counts the chains and their flops on the final database, and a shift simulation of the final
netlist sends a pattern through every chain.

On ASAP7, a top that holds ``scan_en`` high by case analysis loses the gated clocks in OpenSTA. The falling arc
from ``CLK`` to ``GCLK`` of the kit's ICG cells carries the condition ``(ENA) + (!ENA * SE)``, and with SE held
at 1 the timer propagates no clock through the gates, so the registers behind them are left without a clock
(3,461 registers of release-1.0 at SS). The block's own mode ``shift`` leaves ``scan_en`` free and is not
affected. A top that holds it must read the kit's sequential Liberty without that condition. Mode ``func`` and
the IHP kit are not affected.

Spare pool
----------

From release 1.3 both macros carry a pool of spare cells in their base layers for changes on metal alone
(the specification, Spare pool, gives the mix, the grid, the names and the area). Each island holds 15 spare
cells: 2 scan flops, 2 NAND2, 2 NOR2, 2 AND2, 1 OR2, 2 inverters, 1 AOI22, 1 OAI22 (o21ai on IHP), 1 AO22
(mux2 on IHP) and 1 buffer, with its own tie cells. Cells are named ``spare_<island>_<function>_<k>``, for
example ``spare_07_aoi22_0``, and the pool's tie cells ``spare_<island>_tielo_<k>`` and
``spare_<island>_tiehi_<k>``. Every spare gate input is tied low (IHP's flop ``RESET_B`` high) and every spare
gate output is open; spare gates and the pool's tie cells are dont_touch. Spare flops are on the ungated clock
tree and on the scan chains, with their data input tied low: a change that uses one moves only its data input
and keeps it on its chain.

The tables below give each island's centre and extent in the final database and the units whose cells lie
around it. doc/generated/spares_asap7.csv and spares_ihp.csv list every cell of the pool with its master, origin
and orientation. Both are written by ``make spare_map`` from the final database of the release.

ASAP7
~~~~~

.. include:: generated/spares_asap7.rst

IHP
~~~

.. include:: generated/spares_ihp.rst

Bypass (release 1.4)
--------------------

Release 1.4 adds one configuration register, ``bypass``, on both levels. While it is 1 the canceller adds nothing
to the main symbol (z = m), decision and error are formed from z as before, no LMS update starts and the taps
are kept, so a chip can turn the canceller off while the link to the companion polarization is retrained and
resume adaptation from the same taps. The specification (Configuration packets, Bypass) gives the behaviour
and doc/interface.rst the register tables of both releases.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Written by
     - Reset value
     - Release
   * - bypass
     - 1
     - taken packet, ``main_in_q[8]``
     - 0
     - 1.4 (``main_in_q[8]`` is reserved in 1.3)

The change is made on metal alone, on the spare pool of release 1.3's routed database, so the base layers,
the placement, the clock tree, the ports, the pin shapes and order, the outline and every layer from V3 (ASAP7)
or Via3 (IHP) up are those of release 1.3; sign-off's ``[frozen]`` check proves them unchanged (run
release-1.4). A chip team re-orders these masks of the macro:

.. list-table::
   :header-rows: 1

   * - Level
     - Masks changed against release 1.3
     - Unchanged
     - Run
   * - ``xpic_asap7``
     - M1, V1, M2, V2, M3
     - every base layer, V3 to M9
     - release-1.4
   * - ``xpic_ihp``
     - Metal1, Via1, Metal2, Via2, Metal3
     - every base layer, Via3 to TopMetal2
     - release-1.4

The ECO stage (flow/scripts/bypass_eco.tcl, with the level's recipe in eco/bypass/) chose these spares from the
islands nearest their loads:

.. list-table::
   :header-rows: 1

   * - Level
     - Island
     - Cells
     - Function
   * - ``xpic_asap7``
     - 15, beside control
     - ``spare_15_flop_1``; ``inv_0``, ``inv_1``, ``and2_0``, ``and2_1``, ``ao22_0``
     - the ``bypass`` register with its hold loop (AO22 of the configuration enable) and reset, and the AND2
       ahead of ``control/update_stage[2]``
   * - ``xpic_asap7``
     - 14 and 21, by the CORDIC's fold
     - ``spare_14_and2_0``, ``spare_14_and2_1``, ``spare_21_and2_0``, ``spare_21_and2_1``
     - the four fold registers' data gated by the register's inverted output
   * - ``xpic_ihp``
     - 13, by control
     - ``spare_13_flop_0``; ``and2_0``, ``mux2_0``, ``inv_0``, ``nor2_0``
     - the ``bypass`` register with its hold loop (mux2 on the configuration enable) and reset, and the nor2
       ahead of ``control/update_stage[2]``
   * - ``xpic_ihp``
     - 12, the nearest to the fold (116 um)
     - ``spare_12_inv_0``, ``inv_1``, ``and2_0``, ``and2_1``, ``nor2_0``
     - the fold's two quadrant decodes gated at their drivers, which zeroes the three y registers, and the x
       register's data gated

Every other spare of the pool stays tied and open. The floorplan check takes the spares in use from the stage's
list and holds them to the pool's flop and dont_touch rules only.

The used spare flop stays on its scan chain in its place, so the chain order is that of release 1.3, but the
flop now holds ``bypass`` and a pattern generator must read the release-1.4 netlist. The LEF abstract's pins
are those of release 1.3 (``compare_lef_pins.py``, part of ``make signoff``).

The hand-off views of release 1.4 are written from the changed database and checked as those of release 1.3
(run release-1.4). Only internal nets changed, so the ports' timing barely moved: against release 1.3's views,
the largest change of any Liberty value is 0.12 ps on ASAP7 and 0.67 ps on IHP, in the setup and hold
constraints of ``instance_id``, whose boundary register sits beside control (scripts/liberty_delta.py). The
clock insertion and skew at the registers, the views' match with the routed block (within 3.86 ps and 1.38 ps)
and the hand-off SDC (within 0.001 ps) read as in release 1.3, so the tables of these notes hold for both
releases. A top takes release 1.4's netlist and SPEF in full: they carry the change's cells and wires.

Known limits
------------

The block's own setup margin at sign-off is small in release 1.3: 18.2 ps on ASAP7 and 40.9 ps on IHP, both
between two stages of the CORDIC at the slow corner in mode ``func``. ASAP7 hold at FF is 3.5 ps, on a scan hop
between two gated clock branches (``lanes[1].lms_unit/resolved_q[7]`` into ``main_delay/main_i[10]``). In
release 1.0 the worst ASAP7 path (3.95 ps) ran from the ``instance_id`` port through the configuration address
compare into the enables of tap-bank clock gates; with the strap registered it starts at the register (+222.2
ps in asap7-route-10). A top that times the block flat from the hand-off netlist and SPEF has only that margin
for larger derates or uncertainty than the block's constraints.

The spare pool has carried one change, the bypass of release 1.4, which took 10 of its cells on each level.
A further change is made the same way, on metal alone, on the release's routed database, and the masks it
changes must be ordered again.

The block's power leaves out glitches, and its drop was computed with every supply pin held at the ideal
supply, as described under Supply.
