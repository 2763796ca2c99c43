ihp-place-8
===========

IHP SG13G2 at 6.0 ns, RTL of commit 248b192 (Han-Carlson in the CORDIC iterations and the lane-sum add, carry
select for the lane-sum saturation), placement stage with the second setup repair, ``make KIT=ihp THREADS=5
place``.

.. image:: placed.png
   :width: 600

Result
------

Setup WNS after detailed placement is -0.025 ns against the target of -0.300 ns (5% of the period), and TNS is
-0.122 ns. Hold is +0.087 ns at the fast corner and +0.284 ns at the slow one, before the clock tree. Mode
``shift`` (20 ns) has +8.474 ns of setup slack. 74,801 placed cells, 971,827 um2, 65.7% of the core, die
1,746.4 x 873.2 um. The floorplan check passes (utilization at the outline 62.00%, aspect 2:1, 30 stream pins
at zero offset, 8 chains of 432 or 433 flops)::

    [INFO FLW-0501] 3_place func at slow: 74801 placed cells, cell area 971827 um2, utilization 65.7%
    worst slack max -0.025
    tns max -0.122
    max    -0.025   23 levels  lanes[1].mac_unit/mac_step[0]$_SDFFE_PP0P_/CLK -> lanes[1].mac_unit/tap_one_q[5]$_DFF_P_/D
    max    -0.016   25 levels  lanes[0].mac_unit/acc_sum_i[1]$_DFF_P_/CLK -> combiner/fir_output[17]$_DFF_P_/D

The second repair after legalization took the last misses from -0.166 ns to +0.003 ns at the placement
estimate, and the final legalization left -0.025 ns::

    final |  0 |  46 |  8 | 0 | 17 | +0.0% | -0.166 | -2.0 | -2.2 | 18 | combiner/fir_output\[5\]$_DFF_P_/D
    final |  0 |  28 | 60 | 0 | 48 | +0.1% |  0.003 |  0.0 |  0.0 |  0 | lanes\[0\].lms_unit/resolved_q\[18\]$_DFF_P_/D

Runs 5 to 7
-----------

These runs are recorded here because none of them met the target on its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst group
   * - ihp-place-4
     - resolve stage in the LMS update
     - -0.696
     - -17.2
     - combiner lane sum
   * - ihp-place-5
     - second setup repair after legalization
     - -0.60
     - -17.4
     - combiner lane sum
   * - ihp-place-6
     - Han-Carlson in the CORDIC iterations and the lane-sum add
     - -0.749
     - -11.4
     - combiner lane sum, every other group above -0.04
   * - ihp-place-7
     - higher timing-driven net weights in global placement
     - -0.75
     - -11.4
     - no change: the global placement's HPWL was identical to the digit, so the setting was dropped
   * - ihp-place-8
     - carry select for the lane-sum saturation
     - -0.025
     - -0.122
     - MAC tap operand and lane sum

In ihp-place-6 the lane-sum adder of one component spread over 400 x 500 um, because its compressor takes the
accumulators of both lanes, which are each about 400 um across. Its overflow test waited for the top sum bits
and then drove 14 result bits through two buf_8 stages (1.0 ns). The carry select took that test off the end
of the add.
