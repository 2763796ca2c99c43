release-1.4
===========

Release 1.4 of both levels: ``xpic_asap7`` and ``xpic_ihp`` of release 1.3 with the configuration bit ``bypass``
(``main_in_q[8]`` of a taken packet, reset 0; the specification, Configuration packets, Bypass), made on metal
alone on the spare pool of release 1.3's routed databases (findings R6-3 and R6-4). The release commit is
e286925. Both levels were built in one fresh clone of commit 9ae9e55, with build/ linked to a new, empty
folder, at 7 threads, side by side on their own cores. ``make signoff`` builds release 1.3 from synthesis into
build/flow/KIT and signs it off, then synthesizes the patched RTL, runs the ECO stage into build/bypass/KIT and
signs the change off with its own configuration. e286925 differs from 9ae9e55 only in runs/signoff.csv,
which the ``--record`` runs below wrote and which no stage reads; the clone was then moved to e286925, where
``make final`` and ``make bypass_eco`` found nothing to do on either level, and the ``--release`` runs were made
on the same builds.

Commands, in the clone's root::

    make signoff KIT=asap7 THREADS=7 CPUS=0-6     # and, at the same time:
    make signoff KIT=ihp THREADS=7 CPUS=7-13
    signoff run signoff/xpic_ihp_bypass.toml --record --out build/signoff/record_ihp_bypass      # taskset -c 7-13
    signoff run signoff/xpic_asap7_bypass.toml --record --out build/signoff/record_asap7_bypass  # taskset -c 0-6
    # runs/signoff.csv committed as e286925; the clone moved to e286925; make final, make bypass_eco:
    # nothing to do
    signoff run signoff/xpic_KIT.toml --release --out build/signoff/release_KIT                 # each level
    signoff run signoff/xpic_KIT_bypass.toml --release --out build/signoff/release_KIT_bypass   # each level
    make bypass_picture KIT=asap7 RUN_NAME=release-1.4; make bypass_picture KIT=ihp RUN_NAME=release-1.4

``make signoff KIT=asap7`` took 97 minutes and ``make signoff KIT=ihp`` 58 minutes, side by side. Both ended with
exit 2, on the record alone: ``signoff run`` passed release 1.3's configuration of each level (28 and 29 checks,
every figure within the record's 2% of release-1.3's) and failed the bypass configuration only on its record,
since runs/signoff.csv had no row for it yet (28 and 29 checks passed); the own checks of both databases passed.
The ``--record`` runs of the bypass configurations (28 and 29 passed, record not applicable; 9 and 8 minutes)
wrote their figures to runs/signoff.csv. The ``--release`` runs took 4.5 and 5 minutes on IHP, one after the
other, and 16 minutes each on ASAP7, where the two ran at the same time on the same cores.

Verdicts
--------

``--release`` runs at e286925::

    SIGNOFF PASS xpic_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_asap7_bypass: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xpic_ihp_bypass: 30 passed; not applicable: macros, rebuilt, levels, faults

All four ran with nothing pending (signoff/pending absent). The two bypass configurations include the same
locked limits as release 1.3's, compare the changed netlist with the resynthesized patched RTL (equiv) and with
the patched RTL (rtl), and add a ``[frozen]`` table against release 1.3's routed database and the change's own
goals.

The change
----------

From the ECO stage's log (build/bypass/KIT/7_bypass.log). The spares were chosen by query, each group from the
island nearest its anchor cells with every kind it needs free, after the timing at release 1.3's extracted
parasitics was read:

``xpic_asap7``::

    [INFO FLW-0808] group control: island 15 at (36.55, 51.21), 2.2 um from its anchor at (38.39, 50.90)
    [INFO FLW-0809] spare spare_15_flop_1 (SDFHx1_ASAP7_75t_L) of island 15 is bypass 
    [INFO FLW-0809] spare spare_15_inv_1 (INVx1_ASAP7_75t_R) of island 15 is bypass_true 
    [INFO FLW-0809] spare spare_15_inv_0 (INVx1_ASAP7_75t_R) of island 15 is enable_low 
    [INFO FLW-0809] spare spare_15_and2_1 (AND2x2_ASAP7_75t_R) of island 15 is packet_bit 
    [INFO FLW-0809] spare spare_15_ao22_0 (AO22x1_ASAP7_75t_R) of island 15 is hold 
    [INFO FLW-0809] spare spare_15_and2_0 (AND2x2_ASAP7_75t_R) of island 15 is update_start ahead of control/update_stage[2]$_SDFF_PP0_/D
    [INFO FLW-0808] group fold_x: island 14 at (16.01, 51.16), 12.9 um from its anchor at (3.08, 51.16)
    [INFO FLW-0809] spare spare_14_and2_1 (AND2x2_ASAP7_75t_R) of island 14 is fold_x ahead of sincos/pipeline[0].x[0]$_DFF_P_/D
    [INFO FLW-0809] spare spare_14_and2_0 (AND2x2_ASAP7_75t_R) of island 14 is fold_y_low ahead of sincos/pipeline[0].y[0]$_SDFF_PP1_/D
    [INFO FLW-0808] group fold_y: island 21 at (10.32, 60.23), 18.2 um from its anchor at (2.83, 49.55)
    [INFO FLW-0809] spare spare_21_and2_1 (AND2x2_ASAP7_75t_R) of island 21 is fold_y_high ahead of sincos/pipeline[0].y[10]$_SDFF_PP0_/D
    [INFO FLW-0809] spare spare_21_and2_0 (AND2x2_ASAP7_75t_R) of island 21 is fold_y_high_1 ahead of sincos/pipeline[0].y[11]$_SDFF_PP1_/D
    [INFO FLW-0818] word_q[8] keeps its wires on M1 M2 M3 M4: branch from input_stage/_181_/Y to 1 new pins
    [INFO FLW-0818] control/_162_ keeps its wires on M1 M2 M3 M4: branch from control/_263_/A to 1 new pins
    [INFO FLW-0818] control/config_enable keeps its wires on M1 M2 M3: branch from control/config_gate/gate/ENA to 2 new pins
    [INFO FLW-0818] spare_15_flop_1_scan keeps its wires on M1 M2 M3 M4: branch from spare_15_flop_1/QN to 6 new pins
    [INFO FLW-0819] round 0: the route of the change left 0 violations on its nets (0 between a branch and the net it joins)
    [INFO FLW-0870] round 0: the router's checker finds 2 markers on the change's nets : {bypass_update_start {clknet_2_0__leaf_control\/stage_clk}} {control/config_enable control/net5175}
    [INFO FLW-0819] round 1: the route of the change left 0 violations on its nets (0 between a branch and the net it joins)
    [INFO FLW-0870] round 1: the router's checker finds 0 markers on the change's nets 
    [INFO FLW-0825] the change is wired on M1 M2 M3: 22 nets routed whole, 4 branches on nets that keep their wires, after 2 rounds
    [INFO FLW-0827] 0 of 39247 untouched nets have other wires after the change ; 4 tapped nets keep every wire of their own

``xpic_ihp``::

    [INFO FLW-0808] group control: island 13 at (319.30, 523.66), 132.1 um from its anchor at (255.36, 455.49)
    [INFO FLW-0809] spare spare_13_flop_0 (sg13g2_sdfrbpq_1) of island 13 is bypass 
    [INFO FLW-0809] spare spare_13_and2_0 (sg13g2_and2_1) of island 13 is packet_bit 
    [INFO FLW-0809] spare spare_13_mux2_0 (sg13g2_mux2_1) of island 13 is hold 
    [INFO FLW-0809] spare spare_13_inv_0 (sg13g2_inv_1) of island 13 is update_data_low 
    [INFO FLW-0809] spare spare_13_nor2_0 (sg13g2_nor2_1) of island 13 is update_start ahead of control/update_stage[2]$_SDFF_PP0_/D
    [INFO FLW-0808] group fold: island 12 at (110.53, 524.41), 116.2 um from its anchor at (39.92, 478.80)
    [INFO FLW-0809] spare spare_12_inv_0 (sg13g2_inv_1) of island 12 is bypass_low 
    [INFO FLW-0809] spare spare_12_and2_0 (sg13g2_and2_1) of island 12 is fold_y_mid driving the data net of sincos/pipeline[0].y[14]$_SDFF_PP0_ in place of its driver
    [INFO FLW-0809] spare spare_12_and2_1 (sg13g2_and2_1) of island 12 is fold_y_high driving the data net of sincos/pipeline[0].y[15]$_SDFF_PP1_ in place of its driver
    [INFO FLW-0809] spare spare_12_inv_1 (sg13g2_inv_1) of island 12 is fold_x_data_low 
    [INFO FLW-0809] spare spare_12_nor2_0 (sg13g2_nor2_1) of island 12 is fold_x ahead of sincos/pipeline[0].x[12]$_DFF_P_/D
    [INFO FLW-0835] sincos/_790_ moves from sincos/_302_ to bypass_fold_y_mid_source
    [INFO FLW-0835] sincos/_789_ moves from sincos/_301_ to bypass_fold_y_high_source
    [INFO FLW-0818] word_q[8] keeps its wires on Metal1 Metal2 Metal3 Metal4 Metal5: branch from input_stage/word_q[8]$_DFF_P_/Q to 1 new pins
    [INFO FLW-0818] control/config_enable keeps its wires on Metal1 Metal2: branch from control/_146_/X to 1 new pins
    [INFO FLW-0818] control/net11871 keeps its wires on Metal1 Metal2 Metal3: branch from control/_178_/B to 1 new pins
    [INFO FLW-0818] spare_13_flop_0_scan keeps its wires on Metal1 Metal2: branch from spare_13_flop_0/Q to 4 new pins
    [INFO FLW-0819] round 0: the route of the change left 0 violations on its nets (3 between a branch and the net it joins)
    [INFO FLW-0874] bypass_branch_2: 1 vias on control/net11871's own vias left out
    [INFO FLW-0870] round 0: the router's checker finds 0 markers on the change's nets 
    [INFO FLW-0825] the change is wired on Metal1 Metal2 Metal3: 20 nets routed whole, 4 branches on nets that keep their wires, after 1 rounds
    [INFO FLW-0827] 0 of 31822 untouched nets have other wires after the change ; 4 tapped nets keep every wire of their own

Nets routed whole, with their pin count and the layers they were wired on in release 1.3 (``FLW-0817``):

- ``xpic_asap7``: ``bypass_bypass_true`` (2 pins, new), ``bypass_enable_low`` (2 pins, new), ``bypass_fold_x`` (2 pins, new), ``bypass_fold_y_high`` (2 pins, new), ``bypass_fold_y_high_1`` (2 pins, new), ``bypass_fold_y_low`` (2 pins, new), ``bypass_hold`` (2 pins, new), ``bypass_packet_bit`` (2 pins, new), ``bypass_update_start`` (2 pins, new), ``control/_120_`` (2 pins, M1 M2 M3), ``sincos/_0302_`` (2 pins, M1 M2), ``sincos/_0303_`` (2 pins, M1 M2 M3), ``sincos/_0621_`` (3 pins, M1 M2 M3), ``sincos/_0622_`` (2 pins, M1 M2 M3), ``spare_14_lo_2`` (7 pins, M1 M2 M3), ``spare_14_lo_3`` (6 pins, M1 M2 M3), ``spare_15_lo_0`` (8 pins, M1 M2 M3), ``spare_15_lo_1`` (5 pins, M1 M2 M3), ``spare_15_lo_2`` (7 pins, M1 M2 M3), ``spare_15_lo_3`` (4 pins, M1 M2 M3), ``spare_21_lo_2`` (7 pins, M1 M2 M3), ``spare_21_lo_3`` (6 pins, M1 M2 M3).
- ``xpic_ihp``: ``bypass_bypass_low`` (3 pins, new), ``bypass_fold_x`` (2 pins, new), ``bypass_fold_x_data_low`` (2 pins, new), ``bypass_fold_y_high_source`` (2 pins, new), ``bypass_fold_y_mid_source`` (2 pins, new), ``bypass_hold`` (2 pins, new), ``bypass_packet_bit`` (2 pins, new), ``bypass_update_data_low`` (2 pins, new), ``bypass_update_start`` (2 pins, new), ``control/_040_`` (2 pins, Metal1 Metal2 Metal3), ``sincos/_300_`` (2 pins, Metal1 Metal2), ``sincos/_301_`` (4 pins, Metal1 Metal2 Metal3), ``sincos/_302_`` (4 pins, Metal1 Metal2 Metal3), ``spare_12_lo_1`` (5 pins, Metal1 Metal2 Metal3), ``spare_12_lo_2`` (7 pins, Metal1 Metal2), ``spare_12_lo_3`` (4 pins, Metal1 Metal2 Metal3), ``spare_13_lo_0`` (5 pins, Metal1 Metal2 Metal3), ``spare_13_lo_1`` (7 pins, Metal1 Metal2 Metal3), ``spare_13_lo_2`` (7 pins, Metal1 Metal2 Metal3), ``spare_13_lo_3`` (5 pins, Metal1 Metal2 Metal3).

The stage counts the nets whose wires differ from the start database among those that the change does not
touch (``FLW-0827``), and checks that each tapped net keeps every wire of its own. The router's checker reads
the spliced layout over the change's box (``FLW-0870``); on ASAP7 its first round found the two M2 corner-spacing faults of asap7-bypass-1 again, beside the clock net
``clknet_2_0__leaf_control/stage_clk`` and the net ``control/net5175``, and the second round none; on IHP the
first round found none.

Masks changed against release 1.3: M1 (via landings only), V1, M2, V2 and M3 on ASAP7; Metal1 (via landings
only), Via1, Metal2, Via2 and Metal3 on IHP. ``[frozen]`` proves the rest unchanged:

.. list-table::
   :header-rows: 1

   * - Item
     - ``xpic_asap7_bypass``
     - ``xpic_ihp_bypass``
   * - base_layers
     - pass, 0 changes
     - pass, 0 changes
   * - placement
     - pass, 0 changes
     - pass, 0 changes
   * - clock_tree
     - pass, 0 changes
     - pass, 0 changes
   * - ports
     - pass, 0 changes
     - pass, 0 changes
   * - pins
     - pass, 0 changes
     - pass, 0 changes
   * - pin_order
     - pass, 0 changes
     - pass, 0 changes
   * - outline
     - pass, 0 changes
     - pass, 0 changes
   * - layers
     - V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes each
     - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
   * - cells_added
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 26
     - 24

Timing before and after
-----------------------

At the flow's extraction, from the ECO stage's log (``FLW-0601``; ps on ASAP7, ns on IHP), worst over each
corner's paths:

``xpic_asap7`` (ps)::

    7_bypass before slow: setup WNS 18.155 TNS 0.000, hold WNS 26.458 TNS 0.000
    7_bypass before typical: setup WNS 197.879 TNS 0.000, hold WNS 13.611 TNS 0.000
    7_bypass before fast: setup WNS 255.371 TNS 0.000, hold WNS 3.465 TNS 0.000
    7_bypass after slow: setup WNS 18.155 TNS 0.000, hold WNS 26.458 TNS 0.000
    7_bypass after typical: setup WNS 197.893 TNS 0.000, hold WNS 13.611 TNS 0.000
    7_bypass after fast: setup WNS 255.385 TNS 0.000, hold WNS 3.465 TNS 0.000

``xpic_ihp`` (ns)::

    7_bypass before slow: setup WNS 0.041 TNS 0.000, hold WNS 0.205 TNS 0.000
    7_bypass before typical: setup WNS 1.423 TNS 0.000, hold WNS 0.107 TNS 0.000
    7_bypass before fast: setup WNS 1.818 TNS 0.000, hold WNS 0.045 TNS 0.000
    7_bypass after slow: setup WNS 0.040 TNS 0.000, hold WNS 0.205 TNS 0.000
    7_bypass after typical: setup WNS 1.423 TNS 0.000, hold WNS 0.107 TNS 0.000
    7_bypass after fast: setup WNS 1.818 TNS 0.000, hold WNS 0.045 TNS 0.000

At sign-off, release 1.3's configuration on the start database against the bypass configuration on the changed
one, every mode and corner (scripts/report_table.py from the two report.json of each level):

ASAP7
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.4
     - release-1.3
   * - setup / hold, func, SS
     - +18.24 / +26.52 ps
     - +18.24 / +26.52 ps
   * - setup / hold, func, TT
     - +201.73 / +13.67 ps
     - +201.72 / +13.67 ps
   * - setup / hold, func, FF
     - +258.62 / +3.53 ps
     - +257.86 / +3.53 ps
   * - setup / hold, shift, SS
     - +5200.26 / +26.52 ps
     - +5200.01 / +26.52 ps
   * - setup / hold, shift, TT
     - +5285.84 / +13.67 ps
     - +5285.83 / +13.67 ps
   * - setup / hold, shift, FF
     - +5330.23 / +3.53 ps
     - +5330.98 / +3.53 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 247.27 ps
     - 247.26 ps
   * - clock skew / port skew
     - 41.33 / 24.83 ps
     - 41.30 / 24.82 ps
   * - clock slew at the registers
     - 32.7 ps
     - 32.7 ps
   * - static drop
     - 0.48 % (3.37 mV)
     - 0.48 % (3.37 mV)
   * - power (typical, workload)
     - 17.15 mW
     - 17.15 mW
   * - synthesized cells
     - 45,645
     - 45,722
   * - placed cells
     - 39,827
     - 39,827
   * - cell area
     - 5,819.9 um2
     - 5,819.9 um2
   * - die
     - 138.240 x 69.120 um, 9,555.1 um2
     - 138.240 x 69.120 um, 9,555.1 um2
   * - utilization of the core
     - 64.15 %
     - 64.15 %
   * - wire length
     - 154,643 um
     - 154,430 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0

IHP
~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.4
     - release-1.3
   * - setup / hold, func, slow_1p08V_125C
     - +0.040 / +0.204 ns
     - +0.041 / +0.204 ns
   * - setup / hold, func, typ_1p20V_25C
     - +1.429 / +0.102 ns
     - +1.429 / +0.102 ns
   * - setup / hold, func, fast_1p32V_m40C
     - +1.827 / +0.037 ns
     - +1.827 / +0.037 ns
   * - setup / hold, shift, slow_1p08V_125C
     - +9.199 / +0.204 ns
     - +9.199 / +0.204 ns
   * - setup / hold, shift, typ_1p20V_25C
     - +9.817 / +0.102 ns
     - +9.817 / +0.102 ns
   * - setup / hold, shift, fast_1p32V_m40C
     - +10.178 / +0.037 ns
     - +10.178 / +0.037 ns
   * - clock insertion, mean at the registers (slowest corner)
     - 1.687 ns
     - 1.687 ns
   * - clock skew / port skew
     - 0.141 / 0.049 ns
     - 0.141 / 0.050 ns
   * - clock slew at the registers
     - 78.7 ps
     - 78.7 ps
   * - static drop
     - 0.13 % (1.61 mV)
     - 0.13 % (1.61 mV)
   * - power (typical, workload)
     - 35.98 mW
     - 35.98 mW
   * - synthesized cells
     - 31,278
     - 31,273
   * - placed cells
     - 32,107
     - 32,107
   * - cell area
     - 506,919.8 um2
     - 506,919.8 um2
   * - die
     - 1,262.520 x 631.260 um, 796,978.4 um2
     - 1,262.520 x 631.260 um, 796,978.4 um2
   * - utilization of the core
     - 66.33 %
     - 66.33 %
   * - wire length
     - 1,054,719 um
     - 1,052,869 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0

IHP's setup slack at the slow corner falls by 1 ps: the change's Metal3 branches pass near the CORDIC, and the
launching clock of its worst path (``sincos/pipeline[1].direction[0]`` to ``pipeline[2].y[15]``) gains a little
capacitance. In the first build of this release (9ae9e55's parent, 8a8c01c), before the held clock trunks kept
their rule's spacing, the same path lost 5 ps.

Hand-off views
--------------

Rebuilt from the changed database into build/bypass/KIT/views/ and checked as release 1.3's (abstract, Liberty
views against the block, hand-off SDC against the block's constraints, array). The LEF's pins are those of
release 1.3::

    PASS lef_pins: 164 pins with 187 shapes, direction, use and layers as in build/flow/asap7/views/xpic.lef
    PASS lef_pins: 164 pins with 195 shapes, direction, use and layers as in build/flow/ihp/views/xpic.lef

The Liberty views against release 1.3's (scripts/liberty_delta.py, largest moves by pin and table):

::

    asap7 xpic_FF.lib: 102 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.05194; instance_id[0] fall_constraint +0.05113; main_in_i[12] rise_constraint +0.04758; main_in_i[0] fall_constraint +0.04758; main_in_q[13] rise_constraint +0.04758; main_in_q[12] rise_constraint +0.04758; main_in_q[9] rise_constraint +0.04758; main_in_q[4] rise_constraint +0.04758
    asap7 xpic_FF_early.lib: 102 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.05194; instance_id[0] fall_constraint +0.05113; main_in_i[12] rise_constraint +0.04758; main_in_i[0] fall_constraint +0.04758; main_in_q[13] rise_constraint +0.04758; main_in_q[12] rise_constraint +0.04758; main_in_q[9] rise_constraint +0.04758; main_in_q[4] rise_constraint +0.04758
    asap7 xpic_SS.lib: 104 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.117; instance_id[0] fall_constraint +0.1125; instance_id[0] rise_constraint -0.09046; instance_id[3] rise_constraint -0.08531; main_in_i[4] fall_constraint +0.07028; main_in_i[13] rise_constraint +0.07028; main_in_i[12] rise_constraint +0.07028; main_in_i[12] fall_constraint +0.07028
    asap7 xpic_SS_early.lib: 104 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.117; instance_id[0] fall_constraint +0.1125; instance_id[0] rise_constraint -0.09046; instance_id[3] rise_constraint -0.08531; main_in_i[4] fall_constraint +0.07028; main_in_i[13] rise_constraint +0.07028; main_in_i[12] rise_constraint +0.07028; main_in_i[12] fall_constraint +0.07028
    asap7 xpic_TT.lib: 103 pin and table kinds moved; largest: instance_id[0] fall_constraint -0.0771; instance_id[3] fall_constraint -0.07706; instance_id[3] rise_constraint -0.06939; instance_id[0] rise_constraint -0.06923; main_in_packet fall_constraint +0.05302; main_in_i[11] rise_constraint +0.05302; main_in_i[4] rise_constraint +0.05302; main_in_i[0] fall_constraint +0.05302
    asap7 xpic_TT_early.lib: 103 pin and table kinds moved; largest: instance_id[0] fall_constraint -0.0771; instance_id[3] fall_constraint -0.07706; instance_id[3] rise_constraint -0.06939; instance_id[0] rise_constraint -0.06923; main_in_packet fall_constraint +0.05302; main_in_i[11] rise_constraint +0.05302; main_in_i[4] rise_constraint +0.05302; main_in_i[0] fall_constraint +0.05302
    ihp xpic_fast_1p32V_m40C.lib: 66 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.00022; instance_id[0] fall_constraint +0.00022; instance_id[1] fall_constraint +0.00021; instance_id[2] fall_constraint +0.00021; instance_id[3] rise_constraint +0.0002; instance_id[2] rise_constraint +0.0002; instance_id[1] rise_constraint +0.0002; instance_id[0] rise_constraint +0.0002
    ihp xpic_fast_1p32V_m40C_early.lib: 66 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.00022; instance_id[0] fall_constraint +0.00022; instance_id[1] fall_constraint +0.00021; instance_id[2] fall_constraint +0.00021; instance_id[3] rise_constraint +0.0002; instance_id[2] rise_constraint +0.0002; instance_id[1] rise_constraint +0.0002; instance_id[0] rise_constraint +0.0002
    ihp xpic_slow_1p08V_125C.lib: 66 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.00067; instance_id[2] fall_constraint +0.00067; instance_id[1] fall_constraint +0.00067; instance_id[0] fall_constraint +0.00067; instance_id[1] rise_constraint +0.00061; instance_id[0] rise_constraint +0.00061; instance_id[2] rise_constraint +0.0006; instance_id[3] rise_constraint +0.0006
    ihp xpic_slow_1p08V_125C_early.lib: 66 pin and table kinds moved; largest: instance_id[3] fall_constraint +0.00067; instance_id[2] fall_constraint +0.00067; instance_id[1] fall_constraint +0.00067; instance_id[0] fall_constraint +0.00067; instance_id[1] rise_constraint +0.00061; instance_id[0] rise_constraint +0.00061; instance_id[2] rise_constraint +0.0006; instance_id[3] rise_constraint +0.0006
    ihp xpic_typ_1p20V_25C.lib: 66 pin and table kinds moved; largest: instance_id[0] fall_constraint +0.00038; instance_id[3] fall_constraint +0.00037; instance_id[2] fall_constraint +0.00037; instance_id[1] fall_constraint +0.00037; instance_id[2] rise_constraint +0.00035; instance_id[0] rise_constraint +0.00035; instance_id[3] rise_constraint +0.00034; instance_id[1] rise_constraint +0.00034
    ihp xpic_typ_1p20V_25C_early.lib: 66 pin and table kinds moved; largest: instance_id[0] fall_constraint +0.00038; instance_id[3] fall_constraint +0.00037; instance_id[2] fall_constraint +0.00037; instance_id[1] fall_constraint +0.00037; instance_id[2] rise_constraint +0.00035; instance_id[0] rise_constraint +0.00035; instance_id[3] rise_constraint +0.00034; instance_id[1] rise_constraint +0.00034

Own checks
----------

The project's own checks (``make own_checks`` of release 1.3's database and of the changed one, with the spares
in use listed to the floorplan check) pass on both levels. On the changed databases:

- ``xpic_asap7``: floorplan, chains and pool (10 spare cells in use, every other spare tied and open, 56 spare
  flops on the chains), SLVT share (316 of 39,827 cells), scan shift through all 8 chains (3,501 flops), the
  four-state reset simulation (east outputs zero in reset and known after it), clock insertion and skew (SS
  295.7 ps and 46.2 ps, as in release 1.3), the LEF abstract, the Liberty views (within 3.86 ps of the block,
  on ``scan_out[3]``, against 10 ps), the hand-off SDC of both modes at every corner (within 0.001 ps), the
  array check (8 instances, no fault), the router probe (0 markers) and the LEF's pins against release 1.3's.
- ``xpic_ihp``: floorplan, chains and pool (10 in use, 36 spare flops on the chains), scan shift (2,510 flops),
  the four-state reset simulation, clock insertion and skew (slow 1,853.7 ps and 148.4 ps, as in release 1.3),
  the LEF abstract, the Liberty views (within 1.38 ps, against 60 ps), the hand-off SDC (within 0.002 ps), the
  array check (2 instances, no fault), the router probe (0 markers) and the LEF's pins. The SLVT share does not
  apply.

The first build
---------------

The first build of this release, from commit 8a8c01c in a fresh clone, signed the IHP change off in every check
but the record, but the router probe with the trunk rules on read 7 Metal3 spacing markers between the change's
new wires and the clock trunks of the CORDIC and the input stage (0.42 um by the trunks' rule, 0.21 um by the
layer). The route held the trunks as special wiring, whose spacing is the layer's. 9ae9e55 widens a held net's
shapes by the difference on each layer where its rule spaces wider, and the build above reads 0 markers on both
levels. The ASAP7 build of 8a8c01c was stopped before its change.

Pictures
--------

.. image:: asap7_changes.png
   :width: 600

.. image:: ihp_changes.png
   :width: 600

The changed nets of each level over the layout (``make bypass_picture``): nets routed whole in blue, the new
wiring of the tapped nets in orange and brown, the spares in use in green and named, with a detail of the
change's region.
