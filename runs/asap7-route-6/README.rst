asap7-route-6
=============

ASAP7 at 1.0 GHz, TAPS = 12, rebuilt from synthesis on the frozen outline with the closure flow: the fitted wire
RC, tie cells shared after global placement, each scan chain taking a gated branch's flops in one run, and the
ECO stage timing clock slew at the typical corner. RTL of commit bc26677, stage scripts of commit 9650256
(the tree stage's clock-net split, which ASAP7 does not set, came later), 7 threads, ``make signoff
KIT=asap7``. The run ended SIGNOFF FAIL::

    FAIL  electrical   7 of 13 items passed
      slew/func/SS: 51 pins over; worst load_slew7491/A 0.3623 ns (at most 0.32),
      tap_bank/lane_taps[0].tap[1].stored_q[14]$_DFF_P_/SE 0.3602 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed
      setup/func/SS: -0.014662 ns (at least 0), instance_id[0] to tap_bank/lane_taps[0].tap[0].gate/gate/ENA;
      7 of 6936 endpoints miss, by 0.0476 ns in all

Cause
-----

The ECO stage read -10.3 ps of setup at its extraction and repaired it, but also repaired hold to its 10 ps
margin at the fast corner, where no endpoint failed (+6.2 ps): 33 hold buffers. The router then stopped on a scan
input of a flop beside them (``DRT-1231 Pin lanes[1].mac_unit/operand_sample_i[5]$_DFF_P_/SI does not have
access point``), and the stage kept the unrepaired database, as it is written to do.

The slew misses are the scan enable's wide nets in the sample buffer and the tap bank (113 and 126 pins). Global
route saw them within the limit: its fitted capacitance reads nets of 30 to 300 um about 0.8 of sign-off's on
ASAP7, and the stage's 10% slew margin did not cover that. The flow's own extraction counted 53 pins over, as
sign-off did, but the ECO stage looked only at slack.

Fix
---

The ECO stage now counts slew and capacitance violations at its extraction and runs ``repair_design`` there,
repairs hold only where it fails, and, if a pin loses its access point, destroys every signal wire (the guides
stay) and routes once more. The next build continues this one from the ECO stage.

Hold buffers and tie cells against asap7-route-5
------------------------------------------------

=====================================  ==============  ==============
Figure                                 asap7-route-5   asap7-route-6
=====================================  ==============  ==============
hold buffers (at global route)         2,357           630
of them on scan inputs                 2,088           283
tie cells                              6,928           1,161
placed cells (sign-off)                52,799          45,346
cell area (sign-off)                   7,072 um2       6,696 um2
setup at global route, SS              +5.1 ps         +2.6 ps
setup at the flow's extraction, SS     +36.5 ps        -10.3 ps
setup at sign-off, SS                  +36.5 ps        -14.7 ps
=====================================  ==============  ==============
