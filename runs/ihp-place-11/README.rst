ihp-place-11
============

ihp-place-10 with the CORDIC (``sincos``) fenced into the north centre of the core (fractions 0.42 to 0.80 of
the width, 0.58 to 1.0 of the height, 16% of the core for its 9.4%), so that only the 12 phase bits would cross
the die from the west pins. The fence was an exclusive region with a group of the unit's 4,827 cells, created
before global placement.

.. image:: units.png
   :width: 600

The global placer kept the cells inside the fence but spread them to its edges and left a hollow in its centre
(the picture), so that the CORDIC's own pipeline wires grew long. Setup before the clock tree fell from -0.02 ns
to -6.81 ns (TNS -692 ns), on paths inside the CORDIC such as ``sincos/pipeline[1].direction[0]`` to
``sincos/pipeline[2].x[10]``::

    [INFO FLW-0303] fence of sincos: 4827 cells in 0.42 0.58 0.80 1.00 of the core
    [INFO GPL-1014] Final placement area: 533808.58 (+4.52%)
    worst slack max -6.81
    tns max -692.20

Decision: no fence. The CORDIC stays between its source and its readers, where the placer puts it, and its
sine and cosine registers have the full 6 ns cycle to the derotator. The routed build (ihp-route-6) closed with
no useful skew on that branch.
