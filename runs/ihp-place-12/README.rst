ihp-place-12
============

IHP SG13G2 at 6.0 ns built at TAPS = 12 (two lanes) with the flow of the TAPS = 6 build (constants folded in
synthesis, shared tie cells, fitted wire RC), to measure that size, through detailed placement. ``XPIC_TAPS=12``
and an empty ``DIE_AREA`` were given on make's command line, so that the floorplan computes a 2:1 outline at 62%;
4 threads.

================================  =========================  =========================
Figure                            TAPS = 12 (this run)       TAPS = 6 (ihp-place-10)
================================  =========================  =========================
synthesized cells                 47,832                     31,271
synthesis buffers removed         7,541                      4,345
cell area at the floorplan        703,315.9 um2              473,781.6 um2
tie cells after sharing           1,702 of 7,283             1,167 of 4,880
placed cells (3_place)            45,968                     30,736
setup before the tree, slow       -0.01 ns                   -0.02 ns
================================  =========================  =========================

Against the planned 29,000 placed cells, TAPS = 6 is 1,736 above and TAPS = 12 is 16,968 above, so the level
is built at TAPS = 6. No later stage was run.
