asap7-route-8
=============

asap7-route-6 continued from the ECO stage with the ECO script of commit 4674dfe, whose setup repair aims
``ECO_SETUP_MARGIN`` (10 ps on ASAP7) above zero, 7 threads, ``make signoff KIT=asap7``. The run stopped at the
last lines of the ECO stage and reached neither the GDS nor sign-off.

Why it stopped
--------------

The ECO script was edited in the working tree while the stage ran, and set back a few minutes later. OpenROAD
reads the script as it runs, so the lines after the repair came from a shifted file and the stage ended with
``invalid command name "LD_DIR)/6_2_eco.spef"``. Later runs of this kind are made in a checkout of their own
(asap7-route-9 and ihp-route-8).

What it showed
--------------

The repair is the one that asap7-route-9 repeats. At the stage's extraction setup read -10.3 ps, and there were
82 slew or capacitance violations summed over the corners. ``repair_design`` inserted 7 buffers; setup repair
with the 10 ps margin resized 8 cells (7 of them to a faster threshold voltage) and left -2.6 ps at the
extracted parasitics, short of the margin. Rebuffering the AND5 in ``control`` that feeds the
tap-bank clock gate enables failed (RSZ-0075). No hold buffer was needed. The router stopped on a pin without
access point (DRT-1231, ``lanes[1].mac_unit/operand_sample_i[5]`` scan input) and routed every signal net
again, ending with 368 violations after 64 iterations, as in asap7-route-7. The stage's extraction then read
+7.7 ps of setup at SS (asap7-route-7: +2.0 ps) and +5.3 ps of hold at FF.

The script's comparison of the slack with the margin was in seconds against picoseconds, so the stage listed
the typical and fast corners as failing too; commit 8bbf65a compares in the SDC's unit. The repair itself used
the margin in the right unit and is not changed by that.
