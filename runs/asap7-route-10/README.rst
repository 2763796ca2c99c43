asap7-route-10
==============

ASAP7 at 1.0 GHz, TAPS = 12, after release 1.0: constants at module ports folded in synthesis
(``SYNTH_OPT_HIER``), the outline refrozen at 62% of the folded netlist, ``instance_id`` registered at the
boundary, and the ECO stage's repair and routing fixed. Not released: the locked die-area goal is still the
release-1.0 outline.

The build ran from synthesis in a fresh clone at 7 threads (``make signoff KIT=asap7``). The stages up to
6_1_fill ran at commit 0b202e8; the ECO stage and after ran at commit e743149, whose changes touch only the ECO
stage's scripts and the sign-off configuration. A stage runs again only when the content of its inputs changes,
so the build equals a clean build of e743149. ``signoff run signoff/xpic_asap7.toml --record`` then wrote
runs/signoff.csv at commit dab9653, which lists the die-area goal in signoff/pending.

A trial build in a worktree of the same commits (stages up to 6_1_fill at 5611e66, equal in content) ran first.
Its sign-off found two faults that the commits e743149 and df3c370 fix: the RTL check (registers that the folding
removes or renames) and 14 scan enable pins over the fast corner's slew limit.

.. image:: units.png
   :width: 600

Result
------

``SIGNOFF OPEN xpic_asap7 (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna,
rebuilt, levels, faults, record``. The open item is ``goals:die_area_um2/min``: the die is 9,555.1 um2, against
the locked minimum of 11,106 um2 of the release-1.0 outline. It is listed in signoff/pending. Every other check
passes.

The RTL check passes with a note: 667 of its 10,469 compare points rest on 20,000 random cycles rather than on a
proof. The folding synthesis removes the constant bits of the CORDIC's first stage, the ``word_stage`` bits that
no reader uses, and low bits of the LMS adders' inputs, and renames other ``word_stage`` bits and the MAC step
counters. Those RTL registers are listed under ``[[retimed]]`` in signoff/xpic_asap7.toml, so the registers that
they feed rest on the random runs. Without that list the check failed with 769 of 3,478 registers unmatched
(trial build). The equivalence of the synthesized and final netlists (``equiv``) and the gate-level simulation of
all bench cases pass.

Figures against release 1.0 (tables written by scripts/report_table.py from the runs' report.json):

.. include:: figures.rst

The ECO stage's own router report: 0 markers (release-1.0: 368).

Own checks, all passing: floorplan and chains (61.43% of the core at the outline, 8 chains of 430 or 431
flops, 30 stream pins at zero offset), SLVT share (336 of 39,618 cells, 0.8%), scan shift through all 8 chains,
the four-state reset simulation, clock insertion and skew (292.9 and 50.0 ps at SS, 217.8 and 36.9 ps at TT,
177.4 and 33.7 ps at FF, against 350 and 80 ps), the LEF abstract, the Liberty views (within 5.46 ps, on
``scan_out[3]``, against 10 ps), the hand-off SDC of both modes at every corner (within 0.001 ps), and the array
check (8 instances in a column at a pitch of 71.280 um, 138.240 x 568.080 um, no fault).

Synthesis
---------

Folding the constants at module ports takes the synthesized cell area from 6,638.9 to 5,936.2 um2 (-10.6%, the
four new strap registers included) and the cells from 49,064 to 45,970. Cells by class of the final database
(``make cell_classes``):

=====================  =======================  =======================
Class                  release-1.0              asap7-route-10
=====================  =======================  =======================
logic                  37,869 (5,011.7 um2)     33,072 (4,184.5 um2)
scan flops             3,461 (1,262.3 um2)      3,445 (1,256.4 um2)
clock gates            96 (27.1 um2)            96 (27.1 um2)
tie cells              1,161 (50.8 um2)         442 (19.3 um2)
port buffers           161 (11.9 um2)           161 (11.9 um2)
placement buffers      734 (62.0 um2)           699 (58.8 um2)
electrical repair      128 (42.1 um2)           121 (39.6 um2)
setup repair           38 (5.8 um2)             26 (4.5 um2)
hold buffers           630 (45.9 um2)           615 (44.8 um2)
clock buffers          481 (126.2 um2)          515 (135.2 um2)
clock balance buffers  336 (24.5 um2)           157 (11.4 um2)
clock dummy loads      258 (27.9 um2)           269 (24.3 um2)
placed cells           45,353 (6,698.3 um2)     39,618 (5,817.8 um2)
taps and endcaps       1,211 (35.3 um2)         1,121 (32.7 um2)
=====================  =======================  =======================

The 16 fewer scan flops are registers that the folding removes (constant bits and bits that nothing reads) less
the 4 strap registers. Taps, endcaps, decaps and fillers are not placed cells. TAPS stays 12: TAPS = 6 placed
29,036 cells before folding (asap7-place-3) and TAPS = 18 adds a third lane, so 12 remains nearest the planned
count, which the specification now corrects to 39,600.

Outline
-------

The floorplan's cell area is 5,571.1 um2 (from 6,598.0). At 2:1 on the 1.08 um grid of rows, sites and M5
tracks, a die of 138.240 x 69.120 um (core 136.242 x 66.960 um at (0.972, 1.080)) gives 61.07%, the grid point
nearest 62% (68.04 um high gives 63.07%). The floorplan check reads 61.43% (it counts the taps), within a point
of 62%. Checked against the release-1.0 outline, the same netlist failed it::

    FAIL utilization: 52.69% of the core at the outline, target 62%

The grid keeps its 5.4 um strap pitch on M5 and M6 (12 VDD and 13 VSS straps on M6, x 0.972 to 137.214 um): the
block's own static drop is 0.52%, within its 1% share.

The instance_id path
--------------------

Release 1.0's worst setup path ran from the ``instance_id`` port (400 ps input budget) through the packet
address compare into the tap-bank clock gate enables: +3.95 ps at sign-off, after the ECO repair stopped at
-2.6 ps. With the strap registered (``input_stage/instance_strap``), timed at SS on the final database with the
SS SPEF of the hand-off views: strap register to tap-bank gate enables +222.2 ps, port to the strap register
+377.4 ps. The worst setup path is now ``control/constellation[0]`` to ``output_stage/error_i[2]`` at +20.2 ps.
At 5_1_grt setup read +26.8 ps (release-1.0: +2.6 ps), and at the ECO stage's extraction +20.0 ps, above the 10 ps
margin, so the stage made no setup repair.

ECO stage
---------

The release-1.0 stage (asap7-route-9) ended with DRT-1231 on the scan input of
``lanes[1].mac_unit/operand_sample_i[5]``, a full reroute and 368 markers. That flop was not a repaired cell:
its cell, its nets and every cell within 3 um were unchanged by the repair, which resized 8 cells and added 7
buffers elsewhere. The cause was found by loading the filled asap7-route-9 database into the router with nothing
changed (``detailed_route -droute_end_iter 0``, one thread): its first iteration read 357 metal spacing markers,
all on clock nets, 27 nm from the M2 rails or from their neighbours against the 36 nm of the clock tree's
non-default rule, where the first detailed route had ended with none. They are 357 of the 368 that the reroute
left. With the non-default rules taken off the nets, the same probe read 0 markers. The router had worked
around those markers in its later iterations and lost the access point on the way.

The stage now takes the non-default rules off before its incremental route (the routed clock wires keep their
shapes; sign-off's rules are the kit's), routes only nets without wires, routes a net again by itself if one of
its pins loses an access point, and fails on any marker left (``router_markers``, which read 368 on
asap7-route-9's report and 0 on an empty one). In asap7-route-10 the incremental route read 113 markers in its
first iteration, 8, 1 and then 0; no pin lost its access point, and 4 nets were routed again.

The trial build's sign-off found 14 scan enable pins of the sample buffer up to 4% over the fast corner's 320 ps
of slew, behind one BUFx24. ``repair_design`` in the ECO session judges nets by wire load models (EST-0027) and
had found 2 slew violations. The stage now sizes up the driver of each pin still over a limit at the extracted
parasitics, or, at the largest drive, gives the pins a buffer of their own at their centre: in asap7-route-10 it
moved the 14 pins to ``eco_split_0``, and sign-off's electrical check passes at every corner.

Weaknesses
----------

- Hold at FF is +2.6 ps (release-1.0: +5.4 ps), from ``sincos/pipeline[0].y[0]`` into a scan input of the sample
  buffer.
- 667 compare points of the RTL check rest on random simulation (above).
