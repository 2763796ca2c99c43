Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases through it.
A second reading of the plan added three cases (R2-1 to R2-3), and a review of the first signed-off builds
added DR-9, DR-10 and R3-1 to R3-10, and a review of release 1.0 added R4-1 to R4-3, and a review of the area recovery added R5-1 and R5-2, and a review of the plan for spare cells and the bypass
change added R6-1 to R6-4. Each
finding below has a failing case that was shown, the fix that the specification now carries, and the test or
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Clock gates balanced as ordinary sinks leave each gated register late by the gate's delay (ASAP7 ICGx1
       into 40 flops about 175 ps, IHP slgcp_1 0.55 to 1.0 ns), against skew limits of 80 ps and 0.5 ns.
     - The tree is balanced at the register clock pins through the gates. ASAP7 gates are sized by load, and
       the IHP wrapper drives its registers through a clock buffer.
     - The clock tree stage (flow/scripts/cts.tcl) and scripts/clock_tree.tcl, which measures insertion and
       skew at the register clock pins at every corner (``make clock``). Routed, ASAP7 read 307.7 ps of
       insertion and 44.3 ps of skew at SS (asap7-route-9), IHP 1.80 ns and 0.17 ns at the slow corner
       (ihp-route-9, no useful skew), within 350 ps / 80 ps and 2.7 ns / 0.5 ns at every corner. Each IHP gate is placed beside its branch buffer before the tree is built (ihp-route-1
       left one 500 um apart, and its registers 0.27 ns early).
   * - DR-2
     - medium
     - At the full rate a packet has no free slot. Delaying symbols to insert one shifts every later window by
       2 samples.
     - A packet takes a main-stream slot without a symbol. Every word is at least 6 cycles from the previous
       one, and a closer word is dropped whole.
     - Bench run ``test=packets``: packets in empty slots at the full rate, bit-exact against the model.
   * - DR-3
     - medium
     - With only a registered reset at the boundary, a word in the first cycle after reset is lost, and an
       output valid can be high while ``rst_n`` is low.
     - Boundary valid registers, the phase register and the output registers take ``rst_n`` directly. The
       specification gives the exact cycles and a minimum length of 4 cycles.
     - Bench runs ``test=reset``, ``test=reset_random`` and ``test=shift``: alone, in mid-traffic, at 4 cycles,
       from random starts (seed 5, and seeds 1 and 6) and after shift, a word in the first cycle after and in the
       first cycle of reset.
   * - DR-4
     - medium
     - At D = 12 the oldest window entry is overwritten before the LMS read.
     - The loop delay field is clamped at 8, which the buffer of TAPS + 24 entries serves.
     - Bench run ``test=delay``: D = 8 bit-exact and converging, and a packet with D above 8 taken as 8.
   * - DR-5
     - low
     - The phase of a symbol was not tied to its strobe, and a sin/cos register rewritten by the next symbol
       would corrupt the error rotation.
     - The phase register value at the strobe belongs to the symbol. Sin/cos is registered in cycle 10 and
       carried with the symbol to cycle 16.
     - Bench run ``test=phase``: the phase steps every symbol, bit-exact against the model.
   * - DR-6
     - low
     - A registered ``scan_en`` either puts a scan flop on the enable or delays shift by one edge.
     - ``clk``, ``scan_en`` and ``scan_in`` are not registered. ``scan_en`` is timed in ``shift`` mode.
     - scripts/scan_shift.sh (``make scan_shift``) shifts a random stream through every chain of a netlist
       written from the database. It passes on the final netlists of both kits (asap7-route-9 and
       ihp-route-9). Sign-off times ``scan_en`` as data in mode ``shift`` into every scan enable and clock-gate
       test pin at every corner, and the Liberty views carry its setup and hold (release-1.5: worst hold +23.5
       ps on ASAP7 and +83.5 ps on IHP, both at the fast corner).
   * - DR-7
     - low
     - Samples 7 cycles apart are legal under "at most one every 3" and give a latency of 20 cycles. The effect
       of a lost sample was undefined.
     - In operation one sample arrives every 3 cycles at a fixed phase. Gaps, lost samples and close samples
       have defined outcomes.
     - Workload figure ``xpol_to_error_cycles`` (at most 19), and bench run ``test=gaps``.
   * - DR-8
     - low
     - The block took the whole 3% static drop, which leaves nothing for the chip grid.
     - The block's grid is designed for at most 1% of its own drop. The integration notes give the measured
       drop and pin current.
     - Sign-off's static drop: ASAP7 0.45% (asap7-route-9), IHP 0.13% (ihp-route-9), both within the 1% of
       the block's own grid. The integration notes start with the drop and the pin current of each level.
   * - R2-1
     - medium
     - Port delays counted from the clock pin let hold repair add the insertion delay to every input, which
       fails in a chip that balances its tree against the block.
     - Port delays count from the mean clock arrival at the block's registers at each corner
       (``at_mean_arrival`` in every SDC), and the integration notes use the same convention.
     - Already handled by the SDC of both kits. The signoff timing check (registers on port paths near the mean
       arrival) covers it once the tree is built.
   * - R2-2
     - low
     - The plan said a lost sample shifts every later window by half a symbol, which contradicts the
       pointer-based window.
     - A lost sample affects only windows that reach back across it, and alignment recovers after TAPS + 2D
       further samples. The model follows the buffer cycle by cycle.
     - Bench run ``test=gaps``: lost samples with recovery at D = 0 and D = 8.
   * - R2-3
     - low
     - Moving a congested adder to Han-Carlson adds a level and wiring and saves no nodes, since Han-Carlson and
       Sklansky both have (n/2) log2 n nodes.
     - Sklansky is the default. Han-Carlson is used only where fanout limits timing, and Brent-Kung where wiring
       binds and the path has time.
     - Specification, section Arithmetic structure. The CORDIC iteration adds and the lane-sum add moved to
       Han-Carlson where placed IHP timing showed buffered Sklansky fanout (runs ihp-place-4 and ihp-place-6).
       scripts/prove_adder.sh proves both trees at every width used.
   * - DR-9
     - high
     - The bench read one case folder for both levels. The workload's outputs at TAPS = 6 first differ from
       those at 12 in cycle 58 (``main_out_i`` 14014 against 14017), so one level's bench would always fail.
     - One case folder per size (tests/cases/taps12, tests/cases/taps6), chosen by the define ``XPIC_TAPS``
       that sets TAPS in each level's design description. The size is written into the expected-output
       header, the bench stops with BENCH FAIL when it differs, and the case check regenerates both folders
       and compares them with the committed ones.
     - The bench, coverage and mutants of each level at its own size, through ``signoff`` in CI
       (``make function``): every run passes on ``xpic_asap7`` at TAPS = 12 and on ``xpic_ihp`` at TAPS = 6.
   * - DR-10
     - medium
     - "Nearest the planned count" was ambiguous. Read against the size check's ceiling, it would pick TAPS = 12
       on IHP.
     - The deciding count is the placed count against the planned 45,000 (ASAP7) and 29,000 (IHP), with the
       synthesized counts as a cross-check.
     - The placed counts of both sizes on both kits in the specification (Size and floorplan).
   * - R3-1
     - high
     - IHP at TAPS = 12 placed 74,801 cells, 2.6 times the planned 29,000.
     - ``xpic_ihp`` is built at TAPS = 6 with one lane. The specification corrects the planned count to the
       measured one and gives its cause.
     - IHP synthesis and placement at TAPS = 6: 31,271 cells synthesized, 31,709 placed (ihp-route-6, repeated by ihp-route-8 and ihp-route-9).
   * - R3-2
     - medium
     - About 23,000 cells added by the IHP flow were not accounted for. 15,698 of them were tie cells, one for
       every tied pin, and ASAP7 had 2,357 hold buffers.
     - Constants at module ports are folded in IHP synthesis, tie cells are shared after placement, and the
       ASAP7 chains take each gated branch's flops in one run.
     - The cell class table of each final database (``make cell_classes``) in the specification: IHP 1,179
       tie cells and 56 hold buffers (ihp-route-9), ASAP7 1,161 tie cells and 630 hold buffers at global route
       (asap7-route-9).
   * - R3-3
     - medium
     - The floorplan stage computed the outline from the cell area on every run, so any netlist change moved
       the frozen outline.
     - Die and core are fixed in each kit's stage settings once frozen.
     - The floorplan check, which fails on another outline (seen once on the IHP placement checked against the
       ASAP7 outline: ``FAIL outline``) and on utilization more than one point off 62%.
   * - R3-4
     - high
     - Global route read -0.393 ns and the flow's nominal extraction +0.078 ns on ihp-route-2, where sign-off
       read -0.127 ns, so closure depended on the ECO stage.
     - The wire RC of placement and global route is fitted per corner to sign-off's extraction of a routed
       database (scripts/rc_fit.py), and the ECO stage reads its extraction scaled as sign-off scales it.
     - The correlation table of each level in runs/ (ihp-route-6, asap7-route-9). Global route lies within 70 ps
       (IHP, 1.2% of the period) and 1 ps (ASAP7, 0.1%) of sign-off. The ASAP7 flow's extraction reads 4 to 6 ps
       above sign-off on its worst paths, so the ASAP7 ECO stage repairs setup to 10 ps above zero.
   * - R3-5
     - low
     - The layout pictures showed routing only, so the placement of the units could not be read from them.
     - Placement pictures with the cells coloured by unit (``make unit_picture``).
     - The unit pictures of both final databases in runs/ and the README. A fence that would have moved the
       CORDIC next to its readers was tried and dropped (ihp-place-11).
   * - R3-6
     - medium
     - The IHP placement depended on the thread count, while the Makefile's default was not the recorded one.
     - The Makefile's default is 7 threads, the count of every recorded run.
     - Clean checkouts at 7 threads repeated the recorded figures: asap7-route-9 repeated asap7-route-6 up to
       its ECO stage, and ihp-route-8 repeated all figures of ihp-route-6 (runs/signoff.csv unchanged). The
       release run release-1.0 built both levels from one clean clone of 71827d7 and repeated every figure of
       asap7-route-9 and ihp-route-8.
   * - R3-7
     - low
     - The ECO stage judged clock slew at the slow corner as a stand-in for sign-off's typical-corner limit.
     - The ECO stage times the typical corner in a session of its own (flow/scripts/clock_slew.tcl) against
       10 ps (IHP) and 5 ps (ASAP7) inside sign-off's limits.
     - The ECO stage's clock slew report of each routed run (ihp-route-9, asap7-route-9).
   * - R3-8
     - high
     - The hand-off SDC was a copy of the block's constraints, which source a file of the sign-off installation
       for the mean clock arrival, so a top could not read it.
     - The hand-off SDC of each mode and corner is written from the routed block in plain numbers
       (scripts/handoff_sdc.tcl), one corner a session.
     - ``make views``: each hand-off SDC is read in a fresh STA session with only the netlist, SPEF and Liberty,
       and every port's setup and hold slack is compared with the block's own constraints (within 0.002 ps on
       both kits). The check failed once on an input delay edited by 15 ps and once on a port left out.
   * - R3-9
     - medium
     - The README's figures came from several commits and runs.
     - The README names the commit and run of every figure. Release 1.0 is cut from one clean-checkout run of
       both levels.
     - The release record runs/release-1.0: one clean clone of commit 71827d7, ``signoff run --release``
       passing on both levels, and the README's table with every figure from that run.
   * - R3-10
     - medium
     - No array pitch, keep-out or strap alignment was given for the products' arrays.
     - The integration notes give the pitch and keep-out of each product's column, and how the supply straps
       of stacked instances line up.
     - ``make array`` builds each product's array from the LEF abstract and checks overlap, pin access across
       the keep-out and strap alignment. It failed once on a pitch smaller than the block.
   * - R4-1
     - medium
     - The ASAP7 netlist of release 1.0 kept the logic on constant module inputs (sign extension, rounding
       constants, carries), 10.7% of its synthesized cell area, and its outline was frozen around it.
     - ASAP7 synthesis folds the constants at module ports as IHP does (``SYNTH_OPT_HIER``), and the ASAP7
       outline is refrozen at 62% of the new floorplan cell area: 138.240 x 69.120 um.
     - The cell class table before and after (runs/asap7-route-10: logic 5,011.7 to 4,184.5 um2, tie cells 1,161
       to 442, placed cells 45,353 to 39,618) and the floorplan check at 61.43%, which fails on the release-1.0
       outline (52.69%). The RTL check lists the registers that the folding removes or renames as retimed, and
       667 of its compare points rest on random runs.
   * - R4-2
     - high
     - The ASAP7 setup closure in release 1.0 rested on a full reroute: the path from the ``instance_id`` port
       through the address compare into the tap-bank gate enables was repaired only to -2.6 ps and closed at
       +3.95 ps.
     - ``instance_id`` is registered at the boundary, loaded every cycle and not reset; the strap must be stable
       from the first cycle of reset.
     - Sign-off of both rebuilt levels (asap7-route-10, ihp-route-10): the path has +222.2 ps at SS, and the
       worst ASAP7 setup path is +20.2 ps between registers; the bench and gate-level simulation pass.
   * - R4-3
     - medium
     - The ASAP7 ECO stage lost a pin access point (DRT-1231), routed every signal net again and left 368 router
       spacing markers.
     - The router, given the routed layout back, checks the clock nets against the tree's non-default rules,
       which the first route had not held at every clock pin (357 markers with nothing changed, 0 with the rules
       off). The ECO stage takes the rules off before an incremental route, reroutes only a net that loses an
       access point, and fails on any marker left.
     - The ECO stage's router count of zero in asap7-route-10 (113, 8, 1, 0 markers over four iterations, no
       DRT-1231); the marker count reads 368 on the asap7-route-9 report.
   * - R5-1
     - medium
     - The ASAP7 RTL check listed registers under ``[[retimed]]`` although nothing is retimed, so 667 of its
       10,469 compare points rested on random runs (asap7-route-10). The cause: synthesis with ``-hieropt`` cut
       the output bits of control's ``word_stage`` shift register that the parent does not read from their
       registers and tied them to 0, and ten of the registers were then left with generated names
       (``control._340_`` to ``control._349_``) that the check could not pair with the RTL. IHP synthesis leaves
       the same ten registers unnamed, and its check still pairs them.
     - ASAP7 synthesis runs ORFS's script through flow/scripts/synth_named.tcl, which splits every register to
       single bits and names it after its output before the hierarchical optimisation. The ``[[retimed]]``
       entry is removed.
     - The RTL check of release-1.1 (runs/release-1.1), with no ``[[retimed]]`` entry: all 10,571 compare
       points proved, none on random runs. Before the layout, the
       same check on the new synthesized netlist proved all 3,566 register next states and 71 outputs, and on
       the synthesized netlist of asap7-route-10 with only those ten registers renamed by hand it proved all of
       them too, where the unchanged one left 769 next states unproved. Four
       RTL registers, bit 0 of the LMS units' product-sum registers (named ``lanes[k].lms_unit.adder_i.a[0]``
       and ``adder_q.a[0]`` by the check), are removed by synthesis and have no partner. The check proves every
       register and output without them.
   * - R5-2
     - medium
     - The clock tree's non-default rule (36 nm spacing on ASAP7) is not what the router built: loading the
       filled asap7-route-9 database with nothing changed, the router read 357 spacing markers, all on clock
       nets, which sit 27 nm from the M2 rails or from their neighbours, although the first detailed route had
       ended with none. The ECO stage takes the rules off before its incremental route, so a clock net that it
       routes again gets the kit's spacing only. Sign-off times no crosstalk, so none of its checks sees this.
     - The router relaxes a trunk's rule near each pin that it connects and saves those wires without the rule,
       but reads every wire back under it, so every later session saw markers at the pins (release-1.1: 374 on
       ASAP7 and 375 on IHP in the filled databases). The trunks now keep their doubled spacing on the clock
       routing layers alone, and their stubs to the pins take the kit's rules. The route stage reads its result
       back and routes again a net inside a trunk's rule (one on IHP, at a Metal3 via landing). The ECO stage
       keeps the rules on.
     - The router probe of each final database with the rules on, one of the own checks: 0 markers on both
       levels in release-1.2, and 374 on release-1.1's filled ASAP7 database, where it fails. The records of
       asap7-route-11 and ihp-route-11 give the probes and the cause.
   * - R6-1
     - high
     - The floorplan check's scan test wants every scan flop on one of the 8 chains. A spare flop left off
       the chains fails it (3,445 of 3,501 scan flops on ASAP7, 2,474 of 2,510 on IHP). A plain flop would
       pass, but a spare that later becomes a working register, such as the planned ``bypass`` bit, would then
       be neither loaded nor observed in shift, and its hold loop would capture an unknown in shift that the
       bits it gates spread. A change on metal alone cannot add a scan input or a scan enable.
     - Spare flops are the kit's scan flop (SDFHx1, sdfrbpq_1), created after global placement and before
       scan stitching, with their scan enable on ``scan_en``, and the stitch stage chains them like every
       other scan flop. They are left free, not dont_touch, so that the clock tree takes them as sinks.
     - The floorplan check of release-1.3 (every scan flop on a chain, 8 chains within one flop of each
       other, and every spare flop on a chain), the scan shift simulation of release-1.3's final netlists, and
       ``make spare_break``, whose spare flop taken off its chain fails the check (CI, both levels).
   * - R6-2
     - medium
     - The floorplan check reads the floorplan database, which the pool never reaches, so it printed 61.13%
       (ASAP7) and 62.04% (IHP) whatever the pool. From the kits' LEF the pool with its tie cells takes 0.64
       point on ASAP7; on IHP, with scan flops, 8 x 4 islands take 1.15 point and would put the outline at
       63.19%, over the point allowed.
     - The check adds the area of the ``spare_*`` cells and of the tie cells that drive them, from the placed
       database, and prints the pool's share on a line of its own; it also fails when the pool exceeds 0.7
       point. IHP has 6 x 3 islands (0.65 point).
     - The floorplan check of release-1.3 (61.78% and 62.69% with the pool, 61.13% and 62.04% without), and
       ``make spare_break``, whose pool of six times its gates fails the utilization and the pool's area while
       the floorplan database alone still reads the figure without the pool (CI, both levels).
   * - R6-3
     - high
     - The derotated FIR output g is no signal of its own: cycle 12 adds m straight into the unrounded
       derotation. Forcing g to zero there for a bypass would take about 108 gates, or 28 selects, more than
       a pool holds, on a cycle-12 path with wires up to 110 um long. No existing clear serves: the output
       select leaves decision and error on m + g, the sample and tap clears lose data or taps, and the MAC
       select keeps the products.
     - The plan makes the bypass at the CORDIC's fold, which under ``bypass`` starts from a zero vector, so
       sine and cosine are 0 and z = m exactly, with one gate at the LMS start; the patched RTL changes the
       same registers and gates as the layout change.
     - Release 1.4 (run release-1.4): bench run ``test=bypass`` of the patched RTL against the patched model on
       both levels (bypass set and cleared in mid-traffic with updates in flight, with freeze and tap clear,
       through a reset), coverage and mutants of the patched RTL, the equivalence and RTL checks of each
       level's changed netlist, and its timing at sign-off at every corner. On IHP the gating point moved to
       the fold's quadrant decodes (run ihp-bypass-1), with the same registers and function.
   * - R6-4
     - medium
     - The ECO stage's incremental route moved an untouched net in an exercise (1 of 39,058), and the router
       moves neighbours and clock trunks. No kind of sign-off's ``[frozen]`` table compares wires, so without a
       layer limit a change could alter every signal mask (10 on ASAP7, 8 on IHP) and still pass.
     - The plan confines the change's routing to the lowest layers it needs, holds every other net as saved,
       lists the layers above under ``[frozen]`` so that sign-off proves them unchanged, and runs the router
       probe on the changed database.
     - Release 1.4 (run release-1.4): the ``[frozen]`` check of ``xpic_asap7_bypass`` and ``xpic_ihp_bypass``
       (base layers, placement, clock tree, ports, pins, pin order and outline of release 1.3, and every layer
       from V3 and Via3 up), the stage's count of untouched nets with other wires (0 on both levels), and the
       router probe of each changed database. Runs asap7-bypass-1 and ihp-bypass-1 show the faults that led to
       the stage's held patches and its check of the spliced layout.

The budget reviewer's estimate of the complex-product stage (Booth tree and a 25-bit add in one cycle at the
ASAP7 slow corner) was not a fault. The MAC units keep products and accumulators in carry-save form, so that
stage holds no carry-propagate add, and placed timing decides the stage split.
