asap7-bypass-1
==============

Trials of the bypass ECO stage (``make bypass_eco``, flow/scripts/bypass_eco.tcl) on release 1.3's routed
ASAP7 database, each followed by ``signoff run signoff/xpic_asap7_bypass.toml`` in a clone whose build/ held
release 1.3's stages. They decided how the change's route holds the other nets and how it is checked.

The spares are those of every later run: the bypass register and its hold loop on island 15, beside control
(2.2 um from the anchor), and the fold's four gates on islands 14 and 21 (12.9 and 18.2 um). Island 07,
nearer the fold, was passed over because its tie net ``spare_07_lo_3`` is wired on M4 and would have to be
routed again whole::

    [INFO FLW-0830] spare_07_and2_1/A: its tie net spare_07_lo_3 is wired on M4, the spare is passed over
    [INFO FLW-0808] group control: island 15 at (36.55, 51.21), 2.2 um from its anchor at (38.39, 50.90)
    [INFO FLW-0808] group fold_x: island 14 at (16.01, 51.16), 12.9 um from its anchor at (3.08, 51.16)
    [INFO FLW-0808] group fold_y: island 21 at (10.32, 60.23), 18.2 um from its anchor at (2.83, 49.55)

First trial, commit 3b5d527. The route left no marker and moved no untouched net, but sign-off failed two
checks::

    FAIL  routing  fail rules/Corner_Spacing/M2: 2 ... bypass_update_start and clknet_2_0__leaf_control/stage_clk
                   at 36.889 51.507 um, control/config_enable and control/net5175 at 37.578 51.507 um
                   fail rules/Corner_Spacing/M3: 1 ... bypass_fold_x and sincos/residual[4].angle_step.z_adder/_018_
    FAIL  drc      fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (16.16, 51.09)

Every other check passed, equiv, rtl and ``[frozen]`` (19 items) among them. Two causes were found. The held
nets were made special from their wire paths, which leave out the router's 61,122 patches (``RECT`` in the
DEF), so the route could not see them: the held nets now take the patches from the DEF's text (commit 587e8eb),
which cleared the M3 fault. The two M2 faults lie beside a clock trunk and beside the tapped configuration
enable, and the route, whose held shapes are fixed, passes them. The router's checker, run afresh on the
spliced database, finds both, so the stage now runs it over the change's box after each route and blocks every
marker on the change's nets on its layer before routing again (commit e0053bd)::

    [INFO FLW-0870] round 0: the router's checker finds 2 markers on the change's nets : {bypass_update_start
      clknet_2_0__leaf_control/stage_clk} {control/config_enable control/net5175}
    [INFO FLW-0870] round 1: the router's checker finds 0 markers on the change's nets
    [INFO FLW-0825] the change is wired on M1 M2 M3: 22 nets routed whole, 4 branches on nets that keep their
      wires, after 2 rounds
    [INFO FLW-0827] 0 of 39247 untouched nets have other wires after the change ; 4 tapped nets keep every wire
      of their own

With that stage, sign-off passed every check but the record, which has no row for ``xpic_asap7_bypass`` before
the release's ``--record`` run::

    SIGNOFF FAIL xpic_asap7_bypass (not signed off): 28 passed; failed: record; not applicable: macros, antenna,
      rebuilt, levels, faults

Timing at the flow's extraction, before and after the change (development run on release 1.3's database, ps)::

    7_bypass before slow: setup WNS 18.155, hold WNS 26.458     after: 18.155, 26.458
    7_bypass before typical: setup WNS 197.879, hold WNS 13.611 after: 197.893, 13.611
    7_bypass before fast: setup WNS 255.371, hold WNS 3.465     after: 255.385, 3.465

.. image:: asap7_changes.png
   :width: 600

The changed nets of the development run, drawn by ``make bypass_picture``: nets routed whole in blue, the new
wiring of the four tapped nets in orange and brown, the ten spares in use in green.
