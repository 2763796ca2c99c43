asap7-route-5
=============

ASAP7 at 1.0 GHz: the build of asap7-route-4 continued from the ECO stage with the stage scripts of commit
2ce81ea, 7 threads, through ``make signoff KIT=asap7 RECORD=--record``. The RTL is the frozen RTL of commit
54697d8. The layout is that of asap7-route-4 (its picture stands for both).

The ECO stage read +36.5 ps of setup and +5.1 ps of hold at the extracted parasitics (scale 1 at every ASAP7
corner) and no register with more than 0.08 ns of clock slew at SS, so it changed nothing.

``SIGNOFF PASS xpic_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``,
with the figures of asap7-route-4 (setup +0.036458 ns at SS, hold +0.00508 ns at FF, power 17.69 mW, drop
0.342% on VDD and 0.376% on VSS). runs/signoff.csv holds this run's figures. ``make own_checks KIT=asap7``
passed in full, with the figures of asap7-route-4.
