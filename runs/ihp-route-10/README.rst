ihp-route-10
============

IHP SG13G2 at 6.0 ns, TAPS = 6, on its locked outline, rebuilt after release 1.0 for the one RTL change of
the ASAP7 area recovery: ``instance_id`` registered at the boundary (4 flops). The whole flow from synthesis in
a fresh clone of commit e743149 at 7 threads (``make signoff KIT=ihp``, 36 minutes), then ``signoff run
signoff/xpic_ihp.toml --record`` at commit dab9653 (the same build inputs). IHP synthesis already folded the
constants at module ports, so its netlist changes only by the strap registers. The ECO stage found nothing to
change (FLW-0621), so its new routing steps did not run on IHP.

Result
------

``SIGNOFF PASS xpic_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record`` (the run
of ``make signoff`` before the record: 29 passed, the record check included). Figures against release 1.0
(written by scripts/report_table.py):

.. include:: figures.rst

Own checks, all passing: floorplan and chains (62.00% at the outline, 8 chains of 309 or 310 flops, 2,474 scan
flops), scan shift, the four-state reset simulation, clock insertion and skew (1,847.1 and 178.8 ps at the slow
corner, 1,170.7 and 120.1 ps typical, 789.6 and 88.6 ps fast, against 2.7 ns and 0.5 ns), the LEF abstract,
the Liberty views (within 1.45 ps), the hand-off SDC of both modes at every corner, and the array check (2
instances stacked at a pitch of 642.600 um).

The four strap flops and their tree moved placement slightly: setup at the slow corner is now +78.9 ps
(release-1.0: +26.7 ps), hold at the fast corner +45.4 ps (+49.5 ps). The RTL check passes with no
``[[retimed]]`` entry.
