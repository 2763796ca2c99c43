Integration notes
=================

Supply
------

The block's own static drop and its supply current at the typical corner, with the workload of the testbench
(one symbol every 6 cycles at the full clock), are given below. The chip's grid takes the rest of the 3% budget
of each rail, so the chip's own drop at the block's supply pins must stay under 3% less the block's share.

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
     - 17.7 mW
     - 25.3 mA at 0.7 V
     - 0.34% (2.39 mV)
     - 0.38% (2.63 mV)
     - 1%
     - asap7-route-5
   * - ``xpic_ihp``
     - 66.1 mW
     - 55.1 mA at 1.2 V
     - 0.13% (1.55 mV)
     - 0.12% (1.42 mV)
     - 1%
     - ihp-route-3

The ASAP7 supply pins are the M6 straps (13 for VDD and 14 for VSS). The drop was computed with every pin shape
held at the ideal supply, so the chip must feed each strap. The IHP supply pins are the TopMetal1 straps.

Port timing
-----------

Every port delay in the block's constraints counts from the mean arrival of ``clk`` at the block's registers at
each corner and mode, not from the ``clk`` pin. A top that balances its tree against the block's insertion delay
keeps that convention, so its registers switch together with the block's. The Liberty views use the same
reference, and each view's insertion delay tells the top's tree builder where the block's registers are.

.. list-table::
   :header-rows: 1

   * - Level
     - Input budget inside the block
     - Output budget inside the block
     - Clock insertion (SS or slow)
     - Skew at the registers
   * - ``xpic_asap7``
     - 60% of the period (samples 45%)
     - 55% of the period
     - 307.7 ps (mean 274.1 ps)
     - 53.3 ps
   * - ``xpic_ihp``
     - 60% of the period (samples 45%)
     - 55% of the period
     - 2.31 ns (mean 2.07 ns)
     - 0.32 ns

The insertion figures are from scripts/clock_tree.tcl at the register clock pins of the routed blocks of runs
asap7-route-5 and ihp-route-3, with extracted parasitics. Both levels are signed off. On IHP the registers of
``sincos/final_*`` are clocked 0.2 ns after the rest on purpose (useful skew); they have no port path.

Timing views
------------

Each corner has two Liberty views, written from the routed block in a session of that corner alone:
``xpic_CORNER.lib`` for late (max) analysis and ``xpic_CORNER_early.lib`` for early (min) analysis. A top
reads them as a pair, for example ``read_liberty -max xpic_SS.lib`` and ``read_liberty -min
xpic_SS_early.lib`` in OpenSTA. The two differ only in the clock-to-output tables: the block's early
clock-to-output is shorter than its late one by more than the derates give (the early slews on the tree), and
one table cannot carry both. The setup and hold constraints and the insertion delays in both views take the
block's derated values at that corner. The views are written without a driving cell on the clock port, and
the top applies its own derates (5% early and late) to the arcs.

Test
----

``scan_en`` high selects shift. It drives every scan enable and every clock gate's test enable directly, with
no register. Shift runs at 100 MHz (ASAP7) and 50 MHz (IHP) through 8 chains from ``scan_in[i]`` to
``scan_out[i]``. ASAP7 scan flops have only an inverting output, so a chain inverts its data once for each flop.
The chain lengths are in the scan listing of the build.
