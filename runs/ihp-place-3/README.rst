ihp-place-3
===========

IHP SG13G2 at 6.0 ns, commit 80e7259, ``make KIT=ihp THREADS=5 place`` on an empty build folder. The LMS update
no longer shifts its result by the step exponent: the error rotator scales the error by 2^(15 - k) instead.

.. image:: placed.png
   :width: 600

Result
------

Setup WNS after detailed placement improved from -0.90 ns (ihp-place-2) to -0.382 ns, and TNS from about
-300 ns to -85.4 ns, for 74,105 placed cells and 960,970 um2 at 65.6% of the core. Hold at the slow corner
was +0.213 ns before the clock tree.

The worst path is still the LMS update of lane 1, now without the shifter (slow corner, ideal clock, from
``make report KIT=ihp STAGE=3_place MODE=func``)::

    ^ lanes[1].lms_unit/product_sum_i[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)      0.000
    v lanes[1].lms_unit/product_sum_i[5]$_DFF_P_/Q                           0.339
      ... 13 cells of lanes[1].lms_unit/adder_i (nand4, or4, or3, a22oi) ...
    ^ lanes[1].lms_unit/adder_i/_534_/Y (sg13g2_xnor2_1)                     4.857
      ... saturator_i overflow select through three buf_8 ...
    v tap_bank/_0989_/X (sg13g2_and2_2)                                      5.829
      library setup time                                                    -0.371
      clock uncertainty                                                     -0.180
      slack (VIOLATED)                                                      -0.382

The 36-bit add takes 4.5 ns. ABC's speed script maps each module of the hierarchical netlist on its own, and
its -D target has no effect with that script, so lowering ABC_CLOCK_PERIOD_IN_PS changed no cell (the synthesized
count stayed at 58,674). The other register groups were all within -0.26 ns (worst endpoint of each group,
slack below 1.5 ns):

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack (ns)
   * - tap_bank taps, real part
     - -0.382
   * - sincos pipeline y
     - -0.254
   * - combiner fir_output
     - -0.183
   * - tap_bank taps, imaginary part
     - -0.181
   * - sincos pipeline x
     - -0.180
   * - error_rotator held_sum
     - -0.072

Decision
--------

The update gets its own register after the prefix add (resolve stage), so the saturation and the tap write
move to the next cycle. The last tap is then written 10 cycles after the error leaves instead of 9 (limit 13),
and a later symbol sees an update when the strobes are at least 18 cycles apart instead of 17, which keeps the
adaptation delay at 3 symbols at the full rate. The model, the spacing case and the specification follow
(run ihp-place-4).
