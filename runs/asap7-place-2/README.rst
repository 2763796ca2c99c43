asap7-place-2
=============

ASAP7 at 1.0 GHz, commit 48e9158 (the RTL of ihp-place-8), ``make KIT=asap7 THREADS=5 place``.

.. image:: placed.png
   :width: 600

Result
------

Setup WNS after detailed placement is +35.5 ps at SS in mode ``func`` (target -50 ps), with no failing
endpoint. Hold at FF before the clock tree is -2.25 ps (TNS -49.8 ps), which the hold repair after the tree
takes on. Mode ``shift`` (10 ns) has 5.45 ns of setup slack. 49,677 placed cells, 6,753 um2, 63.6% of the core,
die 149.58 x 74.79 um. SLVT is 0.1% of the cells, since synthesis maps to LVT and RVT and only repair may use
SLVT. The floorplan check passes::

    [INFO FLW-0501] 3_place func at slow: 49677 placed cells, cell area 6753 um2, utilization 63.6%, fast-Vt share 0.1%
    worst slack max 35.454
    max    35.454   21 levels (  5 buffers or inverters)  control/constellation[0]$_DFF_P_/CLK -> output_stage/error_q[2]$_DFF_P_/D
    PASS utilization: 62.33% of the core at the outline, target 62%
    PASS stream_alignment: 30 pins at zero offset
    PASS scan_chains: 8 chains of 432/433/432/433/433/432/433/433 flops, 3461 of 3461 scan flops
    FLOORPLAN CHECK PASSED

The RTL changes made for IHP (error scaling, resolve stage, Han-Carlson and carry select) cost ASAP7 nothing
in timing: the earlier build of commit 80e7259 placed at +32.2 ps.
