ihp-place-4
===========

IHP SG13G2 at 6.0 ns, RTL of commit e712993 (resolve stage in the LMS update), flow scripts of commit 80e7259,
``make KIT=ihp THREADS=5 place``.

.. image:: placed.png
   :width: 600

Result
------

The LMS update left the list of failing paths, and TNS fell from -85.4 ns to -17.2 ns. WNS got worse, from
-0.382 ns to -0.696 ns, on the lane-sum add of the combiner (cycle 10), which ihp-place-3 had at -0.183 ns.
74,456 placed cells, 967,638 um2, 65.6% of the core. Hold at the slow corner +0.236 ns.

::

    ^ lanes[0].mac_unit/acc_carry_r[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1, fanout 7)      0.443
      ... combiner compressor and 3:2 row ...                                        1.654
    ^ combiner/fir[0].adder/_280_/Y (sg13g2_a221oi_1, 0.031 pF, slew 0.680)           3.061
      ... prefix adder, then the rounding and saturation select ...                  4.771
    v combiner/fir_output[0]$_DFF_P_/D                                               6.111
      slack (VIOLATED)                                                              -0.696

The placement log shows where the slack went. Setup repair ended at -0.407 ns before legalization, and the
legal placement with the padding of the sample buffer and tap bank lost the rest::

    [INFO RSZ-0094] Found 2418 endpoints with setup violations.
        final |       0 |     128 |       91 |      0 |    88 |    +0.1% |   -0.407 |      -21.3 | ...
    [WARNING RSZ-0062] Unable to repair all setup violations.

Decision
--------

The placement stage repairs setup a second time at the legal positions and legalizes the few moved cells
again (run ihp-place-5).
