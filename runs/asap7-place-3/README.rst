asap7-place-3
=============

ASAP7 at 1.0 GHz built at TAPS = 6 (one lane) to measure that size, through detailed placement: the RTL and
stage scripts of the closure commit (fitted wire RC, shared tie cells, chains by gated branch), with
``XPIC_TAPS=6`` and an empty ``DIE_AREA`` on make's command line so that the floorplan computes a 2:1 outline at
62%, 3 threads.

================================  =========================  =========================
Figure                            TAPS = 6 (this run)        TAPS = 12 (asap7-route-6)
================================  =========================  =========================
synthesized cells                 32,377                     49,064
synthesis buffers removed         4,701                      7,479
cell area at the floorplan        4,438.8 um2                6,598.0 um2
tie cells after sharing           782 of 4,550               1,161 of 6,928
placed cells (3_place)            29,036                     43,626
setup before the tree, SS         +2.29 ps                   +2.21 ps
================================  =========================  =========================

Against the planned 45,000 placed cells, TAPS = 12 is 1,374 short and TAPS = 6 is 15,964 short, so the level
stays at TAPS = 12. No later stage was run.
