bench-shift-1
=============

Function checks of commit a728951 on both levels and on release 1.4's patched copy, with the RTL checks of
2a81e71, the new bench case ``test=shift`` and the bench runs that go with them. No layout was built. Every
command ran on one core (``taskset -c 14``, ``-j 1``).

The four assertions of the RTL (``totals_held``, ``exponent_agreement``, ``error_to_tap_latency`` and
``step_exponent_range``) were disabled only while the registered reset was high, so they fired in sequences
that the specification allows. From a random start they fired at the first clock edge, before the reset had
acted. In shift every clock gate opens under its test enable, and the MAC totals loaded while
``product_valid`` was low. Since 2a81e71 each module keeps a flag for the checks alone, which the registered
reset sets and ``scan_en`` clears, and each assertion is disabled while the flag is low or ``scan_en`` is high.

Case ``shift`` (both sizes, 7,795 cycles) has six shift spells: idle after the power-up reset (cycles 24 to
63), in mid-traffic with packets during the shift and straight into a reset with a word in its first cycle,
with ``rst_n`` low and random inputs during the shift and traffic after it, ending with ``rst_n`` already low,
a single cycle, and starting inside a reset. Each spell is followed by a reset of exactly 4 cycles with
``scan_en`` low, then a packet in the first cycle after it (k = 5, D = 1, 16-QAM) and about 200 to 250 checked
symbols in which the taps adapt again. At TAPS = 12 the model's mean squared error is -36 to -38 dB over the
first 30 symbols after each reset and -59 to -62 dB over the last 50. The bench compares 7,614 of its 7,794
cycles. The model does not read ``scan_en``, because the reset after a shift clears all of the model's state.
The model's self-test now checks that, and every other case file is unchanged.

The first IHP function run left control mutant 94 alive (the ``~rst_n`` term of the output stage's
``valid_enable`` stuck off). It changes an output only from a start with ``decision_valid`` high and
``main_out_valid`` low. The random starts at seeds 1 and 6 don't give that state, but seeds 3, 4, 5, 28 and 29
(of 1 to 30) do, both in ``test=reset`` and in ``test=reset_random``. No seed among them trips the assertions
of 2bda575. Run ``test=reset`` therefore starts at random seed 5 on both levels (a728951), and the level still
has twelve runs. The bypass configurations were left as they were, since there ``test=bypass`` (seed 11)
catches the mutant.

Commands
--------

::

    python3 model/gen_cases.py; git diff --stat tests/cases       # only the four shift files are new
    cd model && python3 test_model.py
    signoff run signoff/xpic_ihp.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/function_ihp
    signoff run signoff/xpic_asap7.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/function_asap7
    make bypass_src; make bypass_cases                            # cases.patch unchanged
    cd build/bypass/src/model && python3 test_model.py
    python3 build/bypass/src/model/gen_cases.py --taps 12 --taps 6 --out TMP; diff -rq TMP/tapsN build/bypass/src/tests/cases/tapsN
    signoff run signoff/xpic_ihp_bypass.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/function_ihp_bypass
    signoff run signoff/xpic_asap7_bypass.toml --only lock,design,bench,coverage,mutants -j 1 --out build/signoff/function_asap7_bypass

The RTL before the mend (2bda575's rtl/) was run with the bench and cases of a728951 in two ways. The first used
sign-off's own bench, through a copy of each level's design description and configuration under build/ that
names those files and the three runs below (``--only design,bench``). The second was a standalone Verilator
5.046 build (``--binary --assert --timing``) with a behavioural clock gate in place of the kit's cells. That
build also covers TAPS = 18, for which no level or configuration exists and whose cases were written with
``--taps 18`` outside tests/cases.

Before the mend
---------------

Every run stops on an assertion. Sign-off's bench and the standalone build print the same lines. Verilator
prints whole nanoseconds: at 1 ns, [1000] is the edge at 0.5 ns that ends cycle 0 and [26000] the edge at
25.5 ns that ends cycle 25. At 6 ns, [3000] and [153000] are the edges that end cycles 0 and 25. The shift
case's MAC totals load at the edge that ends cycle 24, the first cycle of shift, and ``totals_held`` reports
this at the next edge.

.. list-table::
   :header-rows: 1

   * - Run
     - TAPS = 6 (``xpic_ihp``, 6 ns)
     - TAPS = 12 (``xpic_asap7``, 1 ns)
     - TAPS = 18 (standalone, 1 ns)
   * - ``test=shift``
     - [153000] xpic_mac_unit.sv:276 ``lanes[0].mac_unit.totals_held``
     - [26000] xpic_mac_unit.sv:276 ``lanes[0].mac_unit.totals_held``
     - [26000] xpic_mac_unit.sv:276 ``lanes[0].mac_unit.totals_held``
   * - ``test=reset_random``, seed 1
     - [3000] xpic.sv:334 ``exponent_agreement``
     - [1000] xpic.sv:334 ``exponent_agreement``
     - [1000] xpic.sv:334 ``exponent_agreement``
   * - ``test=reset_random``, seed 6
     - [3000] xpic_error_rotator.sv:147 ``error_rotator.step_exponent_range``
     - [1000] xpic_error_rotator.sv:147 ``error_rotator.step_exponent_range``
     - [1000] xpic_error_rotator.sv:147 ``error_rotator.step_exponent_range``

Sign-off's line for the IHP shift run::

    FAIL  bench        0 of 3 items passed, 27 s
            fail run/test=shift: %Error: xpic_mac_unit.sv:276: Assertion failed in
              xpic_tb.dut.lanes[0].mac_unit.totals_held: 'assert' failed.

A variant of the shift case without the idle spell stops in its first spell in mid-traffic ([9513000] at
TAPS = 6, [1586000] at TAPS = 12, both ``totals_held``). With the RTL of 2a81e71 and later, all nine runs
(three at each of the three sizes) end with BENCH PASS.

After the mend
--------------

All four configurations pass lock, design, bench, coverage and mutants. Bench time is sign-off's
``rtl_simulation_s``, the twelve runs together. The limit is 40 s.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench time
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Survivors
   * - ``xpic_asap7``
     - 0.634 s
     - 265 of 265
     - 93 of 95
     - 29 of 30
     - 16 of 20 (1 equivalent, 93 set aside)
     - 28, 97, 101, 106, 111
   * - ``xpic_ihp``
     - 0.423 s
     - 264 of 264
     - 91 of 93
     - 29 of 30
     - 17 of 20 (1 equivalent)
     - 12, 92, 96, 106
   * - ``xpic_asap7_bypass``
     - 0.612 s
     - 267 of 267
     - 95 of 97
     - 29 of 30
     - 16 of 20 (1 equivalent, 93 set aside)
     - 28, 97, 101, 106, 111
   * - ``xpic_ihp_bypass``
     - 0.358 s
     - 266 of 266
     - 93 of 95
     - 29 of 30
     - 17 of 20 (1 equivalent)
     - 12, 92, 96, 106

The two uncovered branches on every configuration are the CORDIC result's saturation in rtl/xpic_sincos.sv
(lines 253 and 254), which no phase reaches. The survivors are those that the README reads against the RTL.

The output stage's ``valid_enable`` mutant before and after ``test=reset`` moved to a random start:

.. list-table::
   :header-rows: 1

   * - Level
     - ``test=reset`` from zero
     - ``test=reset`` at seed 5
   * - ``xpic_ihp`` (mutant 94)
     - survived; control 16 of 20, bench 0.541 s
     - caught by ``test=reset`` at seed 5; control 17 of 20, bench 0.423 s
   * - ``xpic_asap7`` (mutant 95)
     - proved equivalent from a start of zeros; control 16 of 20 (2 equivalent, 1 set aside)
     - caught by ``test=reset`` at seed 5; control 16 of 20 (1 equivalent, 1 set aside)

In the bypass configurations the same mutant (94 on IHP, 95 on ASAP7) is caught by ``test=bypass`` at seed 11.
Their ``test=reset`` (seed 6), ``test=reset_random`` (seed 1) and ``test=shift`` runs pass with it on IHP.
``make bypass_cases`` left eco/bypass/cases.patch unchanged, because the patched generator writes the shift
case exactly as the frozen one does (no packet of it sets bit 8). Every eco/bypass patch applies to the
current tree without offset or fuzz. model.patch and tb.patch were written again only for the new line
numbers and the case list.

Not run
-------

- Gate-level simulation of sign-off (``gatesim``) was not run, because this worktree has no netlist. The
  shift case has therefore not run on a netlist, where shift moves the chains. Nor was any check after
  ``mutants``.
- The scan shift simulation and the adder proofs (``scripts/prove_adder.sh``) were not run. Neither the
  chains nor the adders changed.
- TAPS = 18 was run only on the standalone build, with its behavioural clock gate.
