ihp-place-10
============

IHP SG13G2 at TAPS = 6 with the constants at module ports folded across the kept hierarchy and tie cells shared
after global placement, through detailed placement (stage scripts of commit cafd29a before the fitted wire RC,
7 threads). The picture colours the placed cells by unit.

.. image:: units.png
   :width: 600

Synthesis gave 31,271 cells (38,944 in ihp-place-9), 4,420 of them buffers. The floorplan's cell area was
473,781.6 um2, which sizes the frozen outline: die 1,262.520 x 631.260 um, core 1,240.320 x 616.140 um at 62.00%.
Global placement left 4,880 tied pins, and the stitch stage shares a tie cell among the pins of one 25 um square,
up to 8 of them: 1,167 tie cells remain. 30,736 cells were placed, and setup read -0.02 ns (TNS -0.17 ns) before
the clock tree.

Cells by class (``make cell_classes KIT=ihp STAGE=3_place``):

=====================  ======  ============
Class                  Count   Area (um2)
=====================  ======  ============
logic                  24,090  277,372.8
scan flops              2,470  156,856.7
clock gates                75    2,313.4
clock gate drivers         75    1,769.0
tie cells               1,167    8,469.6
port buffers              159    1,154.0
placement buffers       2,168   16,320.5
electrical repair         525    3,855.6
setup repair                7       58.1
=====================  ======  ============

The units lie in data-flow order from west to east: sample buffer at the west inputs, the lane's MAC unit, its
LMS unit below the tap registers, the combiner's derotator in the north-east, the error rotator in the south-east
and the slicer and output stage at the east pins. The CORDIC fills the north-west band between the phase
register at the west pins and the centre, so its 24 sine and cosine bits cross about 600 um to the derotator
and the error rotator. ihp-place-11 tried a fence for it.
