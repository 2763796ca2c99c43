Milksnake-XPIC specification
============================

Milksnake-XPIC cancels the cross-polarization interference in one carrier of a microwave backhaul modem. It
takes the T/2 sample stream of the companion polarization's receiver, filters it with a complex adaptive FIR of
TAPS taps, rotates the result into the carrier phase of this polarization and adds it to the main equalizer's
soft symbol. A slicer then forms the decision and the error, and an LMS unit in each lane adapts the taps from
the error.

The block is a hard macro, built flat from one SystemVerilog RTL in two kits.

.. list-table::
   :header-rows: 1

   * - Kit
     - Clock
     - Symbol rate
     - TAPS
     - Product
   * - ASAP7
     - 1.0 GHz
     - 166.7 MBd
     - 12 (two lanes)
     - E-band multi-carrier modem, 8 instances in one column
   * - IHP SG13G2
     - 166 MHz (6.0 ns)
     - 27.7 MBd
     - 6 (one lane)
     - licensed-band split-mount modem, 2 instances

Both builds carry one symbol every 6 cycles. The levels are ``xpic_asap7`` and ``xpic_ihp``, and the top
module is ``xpic`` with the parameter ``TAPS`` (6, 12 or 18). Its default is the define ``XPIC_TAPS``, 12 when
undefined, and each level's design description defines it for synthesis and testbench alike. Each level takes
the tap count whose placed cell count comes nearest its planned size (Size and floorplan).

Data flow
---------

The main stream carries one word in a slot of 6 cycles. A word is a soft symbol, or a configuration packet when
``main_in_packet`` is high. The cross-polarized stream carries two samples a symbol. Every sample is written
into a circular sample buffer of TAPS + 24 entries. At each symbol the buffer's write pointer is captured, and
the FIR window is the TAPS samples that end 2D samples before the newest one, where D is the loop delay.

The taps are held in TAPS/6 lanes of 6 taps. A lane is one MAC unit, one LMS update unit and its 6 taps. Each
MAC unit forms one complex product a cycle over its lane's taps, so a symbol takes 6 cycles in every lane and
throughput does not depend on TAPS.

The lane sums are added, rounded and saturated, and derotated by the symbol's carrier phase. The main soft symbol
is added, and the slicer decides and forms the error. The corrected symbol leaves on the east main stream, and
the decision and error leave on their own outputs. The error is rotated back by the conjugate phase, and the
LMS units read the same window again through the captured pointer, form the update and write each tap.

Formats and arithmetic
----------------------

All values are two's complement integers. A format Qm.n has m integer bits, sign included, and n fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format or unit
   * - cross-polarized sample x
     - 12 + 12
     - Q1.11
   * - soft symbol m, FIR output f, derotated output g, corrected symbol z
     - 14 + 14
     - Q2.12
   * - tap w
     - 20 + 20
     - Q1.19
   * - FIR tap operand c
     - 12 + 12
     - Q1.11
   * - carrier phase
     - 12
     - unsigned, 4096 steps a turn
   * - cosine and sine
     - 12 each
     - Q1.11
   * - decision
     - 10 + 10
     - Q2.8
   * - error e, rotated error r
     - 10 + 10
     - 1 LSB = Delta/256 (see slicer)

The following operators define every result bit for bit.

.. list-table::
   :header-rows: 1

   * - Operator
     - Definition
   * - sat_n(v)
     - v clamped to the range -2^(n-1) to 2^(n-1) - 1
   * - rnd_s(v), s > 0
     - floor((v + 2^(s-1)) / 2^s), rounding half up
   * - rhaz_s(v)
     - sign(v) * floor((abs(v) + 2^(s-1)) / 2^s), rounding half away from zero
   * - v >> s
     - floor(v / 2^s), an arithmetic shift

Products and the sums of products are exact. Every result named in the sections below is saturated once at the
point where it is defined, and nowhere else. Intermediate values are wide enough never to overflow.

Tap operand
~~~~~~~~~~~

The FIR uses the top 12 bits of each tap component, rounded half away from zero:
c = sat_12(rhaz_8(w)). The saturation catches the one case in which rounding overflows
(w = 2^19 - 128 or above gives 2048, taken as 2047).

FIR and combiner
~~~~~~~~~~~~~~~~

For tap t, with operand c_t and regressor sample x_t, the complex product is
p_r = c_r x_r - c_i x_i and p_i = c_r x_i + c_i x_r, in units of 2^-22. The sum F over the TAPS taps is
exact (29 bits holds it at TAPS = 18). The FIR output is f = sat_14(rnd_10(F)) in each component.

Sine and cosine
~~~~~~~~~~~~~~~

Cosine and sine of the phase come from a 14-iteration CORDIC in rotation mode with fixed integer constants.
The result is the same integer function in the RTL and the model.

1. Fold. Let s be the phase read as a signed 12-bit number (-2048 to 2047, a half turn at 2048).
   If s >= 1024, start with (X, Y) = (0, A) and Z = 16 (s - 1024).
   If s < -1024, start with (X, Y) = (0, -A) and Z = 16 (s + 1024).
   Otherwise start with (X, Y) = (A, 0) and Z = 16 s.
   A = 39777, which is the CORDIC gain 0.6072529 times 2^16 times 2047/2048, rounded.
   Under bypass every case starts with (X, Y) = (0, 0) and Z as above (Bypass).
2. Iterate for i = 0 to 13. Let d = +1 if Z >= 0, else -1. Then X' = X - d (Y >> i), Y' = Y + d (X >> i)
   and Z' = Z - d alpha_i, with alpha = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
   (atan(2^-i) in units of 2^-16 of a turn, rounded).
3. Round. cos = sat_12(rnd_5(X)) and sin = sat_12(rnd_5(Y)).

X and Y stay within 18 bits and Z within 17 bits. Over all 4096 phases the largest result is 2047, and the
largest error against 2048 cos and 2048 sin is 1.74 LSB.

Derotator
~~~~~~~~~

The FIR output is rotated by the negative of the carrier phase:
g_r = sat_14(rnd_11(f_r cos + f_i sin)) and g_i = sat_14(rnd_11(f_i cos - f_r sin)).
The corrected symbol is z = sat_14(m + g) in each component, where m is the main soft symbol.

Slicer
~~~~~~

The constellation is square QAM with L = 2, 4, 8, 16, 32 or 64 levels on each axis (4-QAM to 4096-QAM). The
levels are the odd multiples of Delta = 4096 / L in units of 2^-12, so the outer level of every constellation
is 1 - 1/L. For one component v of z, with b = log2(2 Delta):

- decision d = clamp(floor(v / 2^b) 2^b + Delta, -(4096 - Delta), 4096 - Delta);
- decision output = d >> 4, which is exact, since Delta is at least 64;
- raw error v - d;
- error output e = sat_10 of the raw error scaled so that Delta is 256: rnd_(3-q)(v - d) for q < 3, v - d for
  q = 3, and 2^(q-3) (v - d) for q > 3, where q = log2(L) - 1 is the constellation code.

The error scale makes the error full scale at the edge of a decision region in every constellation, which
suits the carrier loop and the main equalizer, and it makes the LMS step relative to the level spacing.

Error rotator and LMS update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The error is rotated back by the symbol's phase:
r_r = sat_10(rnd_11(e_r cos - e_i sin)) and r_i = sat_10(rnd_11(e_r sin + e_i cos)).

For each tap t of the symbol's window, with the regressor sample x_t read by the LMS unit,
u_r = r_r x_r + r_i x_i and u_i = r_i x_r - r_r x_i (the error times the conjugate of the sample). The tap
becomes w' = sat_20(w - rnd_k(u)) in each component, where k is the step exponent of the symbol's configuration.
The update follows the gradient of the squared error, since the corrected symbol adds the derotated FIR
output. The effective step in real units is L 2^-k.

Configuration packets
---------------------

A packet is one main-stream word with ``main_in_packet`` high. It is always forwarded east unchanged with the
latency of a symbol, and starts no FIR, slicing or update. When its ID field equals ``instance_id`` it is
also taken.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Values
     - After reset
     - Out of range
   * - instance ID
     - ``main_in_i[13:10]``
     - 0 to 15
     - none
     - none
   * - step exponent k
     - ``main_in_i[9:6]``
     - 4 to 15
     - 12
     - 0 to 3 are taken as 4
   * - loop delay D
     - ``main_in_i[5:2]``
     - 0 to 8 symbols
     - 0
     - 9 to 15 are taken as 8
   * - constellation code q
     - ``main_in_q[13:11]``
     - 0 to 5 (4-QAM to 4096-QAM)
     - 5
     - 6 and 7 are taken as 5
   * - freeze
     - ``main_in_q[10]``
     - 1 stops the updates of later symbols
     - 0
     - none
   * - tap clear
     - ``main_in_q[9]``
     - 1 zeroes every tap
     - none
     - none
   * - bypass
     - ``main_in_q[8]``
     - 1 makes g zero and stops the updates of later symbols
     - 0
     - none

The bypass field is from release 1.4, and ``main_in_q[8]`` is reserved in release 1.3 and earlier. The other
bits, ``main_in_i[1:0]`` and ``main_in_q[7:0]``, are reserved and ignored. A taken packet sets k, D, q, freeze
and bypass together. Every symbol carries the configuration in force at its strobe through the pipeline, so a
packet changes only the symbols that follow it. A tap clear is the exception: it also cancels the updates still
in flight from earlier symbols.

A loop delay above 8 would let the samples of a window be overwritten before the LMS units read them, since
the buffer holds the window, 16 samples of link delay and the 8 samples that can arrive during the symbol's
own loop. The field is therefore clamped at 8.

Bypass
~~~~~~

``bypass`` turns the canceller's contribution off without losing its taps, for example while the chip-to-chip
link to the companion polarization is retrained. Release 1.4 builds the register from cells of the spare pool
(Spare pool).

While ``bypass`` is 1, the CORDIC's fold starts from a zero vector, so cos and sin are 0, the derotated output
g is 0 and z = m exactly. The decision and the error are formed from z as before. No LMS update starts, as under
freeze, and the taps keep their values, so adaptation resumes from them once ``bypass`` returns to 0. A tap
clear still zeroes every tap. Packets pass east as before, and every latency is unchanged.

``bypass`` and freeze are independent, and a symbol starts an update only when both are 0.

.. list-table::
   :header-rows: 1

   * - freeze
     - bypass
     - Corrected symbol
     - Update of the symbol
   * - 0
     - 0
     - z = sat_14(m + g)
     - written
   * - 1
     - 0
     - z = sat_14(m + g)
     - none
   * - 0
     - 1
     - z = m
     - none
   * - 1
     - 1
     - z = m
     - none

The fold reads the ``bypass`` register itself in cycle 2, with no copy carried with the symbol. The register
changes at the edge that ends the packet's cycle 1, which is after cycle 2 of every earlier symbol and before
cycle 2 of every later one. The rule for packets and symbols in flight therefore holds for ``bypass`` as well.
Symbols accepted before the packet keep the old value, and symbols from 6 cycles after it use the new one. A
packet that sets ``bypass`` leaves the updates of earlier symbols in flight, unless it also clears the taps.

Timing of the streams
---------------------

Cycle 0 is the cycle in which a main word is at the west edge with ``main_in_valid`` high. The rules below are
exact for any spacing of the inputs, and the reference model applies them from the cycles of the inputs.

Main words
~~~~~~~~~~

A word is accepted in cycle t when ``rst_n`` is high in cycle t and no word was accepted in cycles t - 5 to
t - 1 since the last reset. A word closer than 6 cycles to the previous accepted word is dropped whole. It is
neither forwarded nor processed, and it does not restart the spacing. At the full rate the modem sends a symbol
in every slot and puts a packet only in a slot of the frame overhead that carries no symbol.

An accepted word leaves the east edge in cycle t + 14, with ``main_out_valid`` high for that one cycle. A symbol
leaves as the corrected symbol z with ``main_out_packet`` low, and with its decision and error on
``decision_*`` and ``error_*`` and ``decision_valid`` high in the same cycle. A packet leaves as it came, with
``main_out_packet`` high, ``decision_valid`` stays low, and ``decision_*`` and ``error_*`` keep the last symbol's
values. Between words every data output and ``main_out_packet`` hold their last values and the valids are low.

Carrier phase
~~~~~~~~~~~~~

The phase register loads ``phase_in`` in every cycle in which ``phase_in_valid`` and ``rst_n`` are high. A
symbol uses the value the register holds at the end of its cycle 0, so the phase that comes with its strobe
belongs to it. The modem sends a phase with every symbol. A symbol without one uses the last phase received
(0 after reset).

Cross-polarized samples
~~~~~~~~~~~~~~~~~~~~~~~

A sample is accepted in every cycle in which ``xpol_in_valid`` and ``rst_n`` are high, whatever its spacing.
Sample number n since the last reset (from 0) is written into entry n mod (TAPS + 24) at the end of the cycle
after it arrives. No read sees an entry in the cycle in which it is written, so a read in cycle r sees every
sample that arrived in cycle r - 2 or earlier. After reset every entry reads as zero until it is written.

For a symbol accepted in cycle 0, let n0 be the number of samples accepted in cycles up to and including 0. The
pointer p = (n0 - 1) mod (TAPS + 24) names the entry of the newest sample. Tap t (0 to TAPS - 1) uses entry
(p - 2D - t) mod (TAPS + 24). In operation one sample arrives every 3 cycles at a fixed phase to the strobe, so
the newest sample arrived in cycle -2, -1 or 0.

Gaps and lost samples
~~~~~~~~~~~~~~~~~~~~~

The window is counted in samples back from the newest one, so it always ends at the latest sample received. A
gap in the stream or a lost sample affects only the windows that reach back across it. Those windows hold one
older sample in place of the missing one and their taps meet the wrong samples, so the error grows for a while.
Alignment recovers once TAPS + 2D further samples have arrived after the gap. A stream that arrives late by a
whole sample for good shifts every later window by half a symbol, and the taps then adapt to the new alignment.

A sample closer than 3 cycles to the previous one is accepted and written. More than 8 samples in the symbol's
cycles 1 to 18 can overwrite an entry of its window at D = 8 (more at a shorter loop delay) before the LMS unit
reads it. The LMS unit then
uses the newer sample. The reference model follows the buffer cycle by cycle and gives the same result.

Tap reads and writes
~~~~~~~~~~~~~~~~~~~~

In lane j, step i (0 to 5) handles tap t = 6j + i. For a symbol accepted in cycle 0:

.. list-table::
   :header-rows: 1

   * - Access
     - Cycle
     - Sees
   * - FIR reads the sample of tap t
     - 2 + i
     - samples that arrived up to cycle i
   * - FIR reads tap t
     - 2 + i
     - writes up to the end of cycle 1 + i
   * - LMS reads the sample of tap t
     - 15 + i
     - samples that arrived up to cycle 13 + i
   * - LMS reads tap t into its update
     - 17 + i
     - writes up to the end of cycle 16 + i
   * - LMS writes tap t
     - end of 19 + i
     - the update formed from the value read in cycle 17 + i

A symbol therefore sees all or none of an earlier symbol's update, and it sees the update exactly when the two
strobes are at least 18 cycles apart. At the full rate the adaptation delay is 3 symbols. A frozen symbol (its
configuration has freeze set) writes nothing, and neither does a symbol accepted under bypass.

Tap clear
~~~~~~~~~

A taken packet with tap clear set in cycle 0 zeroes every tap at the end of its cycle 1. Every write of an
earlier symbol at that edge or later is cancelled. Symbols accepted after the packet read zero taps and adapt
from zero.

Reset
-----

``rst_n`` is synchronous and active low. Its minimum length is 4 cycles. Let rst_n be low in cycles F to R - 1
and high from cycle R. A reset counts only in cycles with ``scan_en`` low: ``rst_n`` must be low for at least 4
cycles with ``scan_en`` 0. From the cycle after a cycle with ``scan_en`` high until cycle F + 1 of such a reset,
every register and east output is free.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - input ports
     - refuse words, phases and samples in exactly cycles F to R - 1, and accept them from cycle R
   * - output valids and data
     - every east output is zero from cycle F + 1 until the first word leaves after the reset
   * - words in flight
     - a word accepted in cycle t is lost if rst_n is low in any cycle from t + 1 to t + 13
   * - updates in flight
     - every update of a word accepted before F is cancelled
   * - taps, sample buffer, pointer
     - zero when the reset ends
   * - configuration
     - the defaults of the packet table
   * - phase register
     - zero
   * - word spacing
     - the first word from cycle R on is accepted

``rst_n`` is registered once at the boundary, and the registered reset clears every control register, every
tap and the sample buffer. The boundary valid registers, the phase register and the output registers take
``rst_n`` directly, which gives the exact cycles above. ``instance_id`` is a static strap: a 4-bit register at
the boundary loads it in every cycle from the ungated clock and has no reset, and the packet address compare
reads that register. The strap must be stable from the first cycle of reset, so that the register holds it
from the second. The register was added after the RTL freeze: in release 1.0 the compare read the port, whose
400 ps input budget left the ASAP7 build 3.95 ps of setup on the path into the tap-bank clock gate enables, and
that margin came from a full reroute after the ECO repair had stopped at -2.6 ps (asap7-route-9).

Pipeline
--------

Cycle 0 is the strobe at the west edge. The table is for every TAPS, and is the same in both kits.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - west ports sampled into the boundary registers
   * - 1
     - strobe decoded, spacing checked, pointer, phase and configuration captured, first read address formed
   * - 2
     - sin/cos fold
   * - 3 to 9
     - sin/cos iterations, two a cycle
   * - 10
     - sin/cos rounded, saturated and registered, then carried with the symbol to cycle 16
   * - 2 to 7
     - lane step i: sample and rounded tap of tap 6j + i read into operand registers
   * - 3 to 8
     - complex product of step i, registered in carry-save form
   * - 4 to 9
     - accumulate step i in carry-save form; lane 0's first step starts from the rounding constant 2^9
   * - 10
     - lane sums resolved by one prefix add, rounded and saturated to Q2.12
   * - 11
     - derotation products (14 x 12)
   * - 12
     - derotation sums rounded and saturated, main soft symbol added and saturated
   * - 13
     - slicer decision and error
   * - 14
     - ``main_out_*``, ``decision_*`` and ``error_*`` leave their registers
   * - 15, 16
     - error rotated back by the conjugate phase, rounded, saturated and scaled by 2^(15 - k)
   * - 15 to 20
     - LMS sample reads of step i through the captured pointer
   * - 17 to 22
     - update products of step i
   * - 18 to 23
     - update of step i resolved by one prefix add
   * - 19 to 24
     - update of step i saturated and written to tap 6j + i at the end of the cycle

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - newest window sample in to error out, samples every 3 cycles
     - 14 to 16
     - 19
   * - error out to the last tap written
     - 11
     - 13
   * - main word in to main word out
     - 14
     - none

The first figure is printed by the workload run of the testbench as ``xpol_to_error_cycles``. The second
appears at no port, so an assertion in the RTL checks it.

Arithmetic structure
~~~~~~~~~~~~~~~~~~~~

The products use radix-4 Booth partial products and a compressor tree. The MAC units keep products and
accumulators in carry-save form, so their only carry-propagate add is the one in cycle 10. Every
carry-propagate add uses one hand-written parallel-prefix adder module.

The rounding constant 2^9 of rnd_10 is folded into the accumulation: lane 0's first accumulate adds it in
place of the zero total, so cycle 10 compresses only the 2 x TAPS/6 lane rows. As a fifth row, it cost the
lane sum a 3:2 level (about 0.4 ns at the IHP slow corner) on the path that missed setup by 0.524 ns in
ihp-route-1. The 29-bit total, and so f, is unchanged, since the sum is the same modulo 2^29 and F + 2^9
fits in 29 bits.

The LMS update needs no shifter after its add. The error rotator registers r 2^(15 - k) as a 21-bit operand
at cycle 16 (k is at least 4). The update tree sums the two Booth products of that operand, negated, and the tap
row w 2^15 + 2^14 - 2^(15 - k). The floor of that sum over 2^15 equals w - rnd_k(u), so bits 35 to 15 of the
36-bit add are the unsaturated tap for every k. The exponent at cycle 16 is the one the LMS units captured at
cycle 14, since symbols are at least 6 cycles apart, and an assertion in the RTL checks it.

The module is a Sklansky tree. In Hybrid Prefix Adder Architecture for Minimizing the Power Delay Product
(Table I) Sklansky has log2 n levels and (n/2) log2 n nodes, and Han-Carlson has one level more with the same
(n/2) log2 n nodes. Han-Carlson trades a level for a fanout of two and is used only where Sklansky's fanout
limits timing. Where wiring binds, Sklansky stays, or Brent-Kung (2n - 2 - log2 n nodes, 2 log2 n - 2 levels)
is used where the path has time for its extra levels.

Size and floorplan
------------------

Each level takes the tap count whose placed cell count comes nearest its planned count, about 45,000 placed
cells on ASAP7 (corrected below to 39,600) and 29,000 on IHP (corrected to 31,700). The synthesized counts are a cross-check. The ``cells`` figure of each
level's limits is only the ceiling of the size check and does not decide. The count of a level with another
tap count comes from a placement of that size with the same flow and a computed outline.

.. list-table::
   :header-rows: 1

   * - Kit
     - Planned placed cells
     - TAPS = 6
     - TAPS = 12
     - TAPS
   * - ASAP7
     - 45,000
     - 29,036 placed in asap7-place-3 (32,377 synthesized)
     - 39,267 placed in release-1.1 (45,722 synthesized); 39,618 in asap7-route-10 (45,970); 45,353 in
       release 1.0 (49,064) before the constants were folded
     - 12
   * - IHP
     - 29,000
     - 31,709 placed in ihp-route-6 (31,271 synthesized)
     - 45,968 placed in ihp-place-12 (47,832 synthesized)
     - 6

TAPS = 18 adds a third lane and is further off on both kits. The IHP build at TAPS = 6 is 9% above the
planned 29,000, which is corrected here to 31,700 placed cells (ihp-route-6). Synthesis gives 26,635 cells
of logic, flops and clock gates. The clock tree adds 941 cells under the kit's fanout limit of 8, the clock
gates' drivers included, and placement and timing repair add 2,945 buffers, most of them on the long buses
between units. With 1,179 tie cells and 9 antenna diodes that makes 31,709. Neither logic nor padding is added
or cut to reach a size.

After release 1.0 the ASAP7 build at TAPS = 12 is corrected here to 39,600 placed cells (asap7-route-10), 12%
below the planned 45,000. The cause is the folding of the constants at module ports below: release 1.0 kept
that logic on ASAP7 (45,353 placed), and the outline had been frozen around it. TAPS = 12 is still nearest the
planned count (TAPS = 6 placed 29,036 before folding, TAPS = 18 adds a third lane).

Two flow settings remove cells that serve no function. Synthesis folds the constants at module ports (sign
extension, rounding constants, carries) into the logic behind them (``SYNTH_OPT_HIER``), on IHP since its
first full build and on ASAP7 since release 1.0; with every module kept and nothing folded, the IHP TAPS = 6
netlist had 38,944 cells and 10,335 tie cells once placed (ihp-place-9), and the ASAP7 netlist kept 10.7% of its
synthesized cell area on constant inputs (release 1.0). On both kits the stitch stage, after
global placement, shares one tie cell among the tied pins of a square (25 um on IHP, 4 um on ASAP7), up to 8
pins. IHP has 1,193 tie cells (release-1.1), ASAP7 443 after folding (release-1.1; 1,161 for 6,928 tied pins in
release 1.0), where one tie cell a pin gave
10,335 (ihp-place-9) and 6,928 (asap7-route-5).

Folding cuts module outputs that no reader uses from the registers that drive them. ASAP7 synthesis therefore
runs ORFS's script through flow/scripts/synth_named.tcl, which splits every register to single bits and names
it after its output before the folding, so that each register keeps its RTL name and the sign-off RTL check
proves every one against the RTL. Without it, ten bits of control's ``word_stage`` shift register had
generated names in asap7-route-10, and 667 compare points of the check rested on random runs.

On ASAP7 the scan chains also take the flops of each gated clock branch in one run. Neighbours on different
branches see the skew between the branches, which ASAP7's short clock-to-output at the fast corner turns into
hold repair: asap7-route-5 had 2,357 hold buffers, 2,088 of them on scan inputs, and asap7-route-6 and
asap7-route-9 had 630, 283 of them on scan inputs. IHP's
clock-to-output covers that skew, so its chains follow the placement alone.

The placed cells of each final database by class (``make cell_classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - ASAP7 (release-1.1)
     - IHP (release-1.1)
   * - logic
     - 32,802 (4,157.6 um2)
     - 24,087 (277,552.4 um2)
   * - scan flops
     - 3,445 (1,256.4 um2)
     - 2,474 (157,112.5 um2)
   * - clock gates
     - 96 (27.1 um2)
     - 75 (2,313.4 um2)
   * - tie cells
     - 443 (19.4 um2)
     - 1,193 (8,658.3 um2)
   * - port buffers
     - 160 (11.7 um2)
     - 159 (1,154.0 um2)
   * - placement buffers
     - 798 (70.4 um2)
     - 2,554 (19,486.7 um2)
   * - electrical repair
     - 5 (1.6 um2)
     - 87 (635.0 um2)
   * - setup repair
     - none
     - 73 (555.2 um2)
   * - hold buffers
     - 561 (40.9 um2)
     - 69 (1,126.7 um2)
   * - clock buffers
     - 520 (136.5 um2)
     - 701 (29,685.4 um2)
   * - clock balance buffers
     - 172 (12.5 um2)
     - 74 (671.3 um2)
   * - clock dummy loads
     - 265 (24.3 um2)
     - 115 (689.5 um2)
   * - clock gate drivers
     - none
     - 75 (1,769.0 um2)
   * - antenna diodes
     - none
     - 7 (38.1 um2)
   * - taps
     - 625 (18.2 um2)
     - none
   * - endcaps
     - 496 (14.5 um2)
     - none
   * - decaps
     - 19,366 (2,729.0 um2)
     - none
   * - fillers
     - 27,386 (602.7 um2)
     - 37,760 (262,763.2 um2)

Repair, placement and port buffers are named by the resizer; clock cells by the tree stage. Physical cells
(taps, end caps, fillers and decaps) are counted apart and left out of the placed count.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 54697d8. The last changes had these reasons:

- ihp-route-1 missed setup by 0.524 ns on the lane sum of cycle 10, whose compressor took a fifth, constant
  row: the rounding constant now enters at lane 0's first accumulate (Arithmetic structure).
- The placed IHP runs ihp-place-4 to ihp-place-8 missed setup on the LMS update, the rotated error and the
  CORDIC and lane-sum adders, which led to the error scale 2^(15-k), the LMS resolve stage, Han-Carlson trees
  where fanout bound and the carry-select saturation (Pipeline and Arithmetic structure).

Later RTL changes need a reason from a report, a review or a failing test. Two have followed. After release
1.0, ``instance_id`` is registered at the boundary (Reset), because the ASAP7 setup closure of the path from
the port through the packet address compare into the tap-bank clock gate enables rested on a full reroute
(+3.95 ps at sign-off after the ECO repair stopped at -2.6 ps); registered, that path has +222 ps at SS
(asap7-route-10). Before it, the top's TAPS
default became the define ``XPIC_TAPS``, so that each level sets its size from its design description (12 on
ASAP7, 6 on IHP) by the size rule above. The logic at a given TAPS is unchanged.

The outline is a 2:1 rectangle sized from the cell area after the synthesis buffers are removed, at 62%
utilization of the core. Once frozen, die and core are fixed numbers in each kit's stage settings
(``DIE_AREA``, ``CORE_AREA``), the floorplan stage uses them, and the floorplan check fails when the die or
core differs or the utilization at the floorplan drifts more than one point from 62%. The frozen outlines:

.. list-table::
   :header-rows: 1

   * - Kit
     - Frozen from
     - Cell area at the floorplan
     - Core
     - Die
     - Final cell area
     - Final utilization
   * - ASAP7
     - asap7-route-10 (TAPS = 12, constants folded)
     - 5,571.1 um2
     - 136.242 x 66.960 um at (0.972, 1.080)
     - 138.240 x 69.120 um
     - 5,758.4 um2 (release-1.1)
     - 63.5%
   * - IHP
     - ihp-place-10 (TAPS = 6)
     - 473,781.6 um2
     - 1,240.320 x 616.140 um at (11.520, 7.560)
     - 1,262.520 x 631.260 um
     - 501,447.5 um2 (release-1.1)
     - 65.6%

Utilization at the outline is 61.13% (ASAP7) and 62.04% (IHP) by the floorplan check of release-1.1, which counts
the tap cells; the ASAP7 cell area at the floorplan without them is 5,544.2 um2 (60.77%) in release-1.1, where
the outline was frozen from asap7-route-10's 5,571.1 um2 (61.07%, check 61.43%). The register naming of
release 1.1 left 26.9 um2 less at the floorplan.
The ASAP7 outline was refrozen after release 1.0 for the folded netlist: at 2:1 the die height steps by 1.08 um
(rows of 0.27 um, and at twice the width sites of 0.054 um and M5 tracks of 0.048 um), and 69.12 um gives
61.07% of the core at the floorplan's cell area, the grid point nearest 62% (68.04 um gives 63.07%). Release 1.0
has the outline 149.040 x 74.520 um (core 147.042 x 72.360 um), frozen from asap7-route-4 at 6,598.0 um2. The
locked die-area goal holds the refrozen outline since release 1.1.
The clock tree and the repair buffers add the rest up to the final figures. The floorplan counts one tie cell
for each tied pin, as the placer needs them; the stitch stage shares them afterwards.

Pins are placed by interface. The west edge carries, from north to south, the main stream, the phase and the
cross-polarized samples, and the east edge the main stream and then the decision and error. Each
``main_out_*`` pin sits at the height of its ``main_in_*`` partner, so that instances abut in a column. ``clk``
is at the middle of the north edge, and ``rst_n``, ``instance_id``, ``scan_en`` and the scan ports are on the
south edge. Horizontal pins are on M4 (ASAP7) and Metal3 (IHP), vertical pins on M5 and Metal2.

Signals route on M2 to M6 (ASAP7) and Metal2 to Metal5 (IHP), and the layers above belong to the chip. The
ASAP7 grid has rails on M1 and M2, vertical M5 straps 0.12 um wide and horizontal M6 straps 0.288 um wide,
both at a pitch of 5.4 um, and the supply pins on M6. The IHP grid has Metal1 rails and vertical TopMetal1
straps 2.2 um wide at a pitch of 75.6 um, which carry the supply pins. TopMetal2 is left to the chip.

Global placement runs at a target density of 0.70. The cells of the sample buffer and the tap bank, found by
name, are padded by one site on each side, which lowers the density of that hot spot. Setup is repaired at
the placement estimate, the placement is legalized, and setup is repaired again at the legal positions. The
flops are swapped to scan flops after synthesis and stitched into 8 chains after global placement, each
chain a strip of the flops ordered from west to east in a serpentine. On ASAP7 each chain takes the flops of
one gated clock branch in a run. The wire RC of placement and global route is fitted to sign-off's extraction
of a routed build at each corner (flow/KIT/rc.tcl, written by scripts/rc_fit.py).

Spare pool
~~~~~~~~~~

From release 1.3 both levels carry a pool of spare cells in their base layers, so that a late change of the
kind a block like this sees (a fix in control or configuration decoding, a changed select or enable, the
gating of a few bits at a unit's input) can be made on metal alone. The pool is not sized for any one change.

.. list-table::
   :header-rows: 1

   * - Item
     - ASAP7
     - IHP
   * - Islands (columns x rows), pitch
     - 28 (7 x 4), 19.46 x 16.74 um
     - 18 (6 x 3), 206.72 x 205.38 um
   * - Cells per island
     - 15, and 4 tie-low cells
     - 15, and 4 tie-low and 1 tie-high cells
   * - Spare cells, tie cells (release-1.3)
     - 420, 112
     - 270, 90
   * - Area of one island with its tie cells
     - 2.100 um2
     - 275.789 um2
   * - Area of the pool with its tie cells
     - 58.787 um2, 0.64 point of the core
     - 4,964.198 um2, 0.65 point of the core
   * - Utilization at the outline, without and with the pool (floorplan check, release-1.3)
     - 61.13%, 61.78%
     - 62.04%, 62.69%

Each island holds 2 scan flops, 2 NAND2, 2 NOR2, 2 AND2, 1 OR2, 2 inverters, 1 AOI22, 1 OAI22 (o21ai on IHP,
which has no OAI22), 1 two-input mux (AO22 on ASAP7, which has no mux) and 1 buffer. Of the masters of each
function outside the flow's dont-use list, the spare takes the one that the placed logic uses most, so that
its drive is the common one: on ASAP7 SDFHx1 (LVT), NAND2x1, NOR2x1, AND2x2, OR2x2 (LVT), INVx1, AOI22x1,
OAI22x1 (LVT), AO22x1 and BUFx2 (LVT), the others RVT; on IHP sdfrbpq_1, nand2_1, nor2_1, and2_1, or2_1,
inv_1, a22oi_1, o21ai_1, mux2_1 and buf_1. The area of one island, from the kits' LEF:

.. list-table::
   :header-rows: 1

   * - Cells
     - ASAP7 (um2)
     - IHP (um2)
   * - 2 scan flops
     - 0.729
     - 127.008
   * - 2 NAND2, 2 NOR2, 2 AND2, 1 OR2
     - 0.613
     - 56.246
   * - 2 inverters, 1 buffer
     - 0.160
     - 18.144
   * - AOI22, OAI22 or o21ai, AO22 or mux
     - 0.423
     - 38.102
   * - tie cells
     - 0.175 (4)
     - 36.288 (5)
   * - island
     - 2.100
     - 275.789

Times 28 and 18 islands over cores of 9,122.764 um2 and 764,210.765 um2 that gives 0.64 and 0.65 point. With
8 x 4 islands the IHP pool would take 1.15 point (32 x 275.789 um2), over the 0.7 point allowed, which is
why IHP has 6 x 3.

The stage flow/scripts/spares.tcl (``3_2_spares``) creates the pool after global placement and before scan
stitching:

- Names ``spare_<island>_<function>_<k>``, such as ``spare_07_nand2_1``, and the pool's tie cells
  ``spare_<island>_tielo_<k>`` and ``spare_<island>_tiehi_<k>``. Islands count from the south-west corner,
  west to east, then south to north.
- Each island sits at its grid point, the centre of its cell of the grid over the core, unless that point
  lies in the placed hot spot or a keep-out. Then it takes the nearest point of a lattice of a sixteenth of
  a pitch that is clear and at least half a pitch in x or y from the islands placed before it (those that
  keep their grid point are placed first). Clear means
  that the sample buffer and tap bank hold at most 20% of the placed cell area in a window of five eighths
  of a pitch around the point, and that the island is off placement blockages (none on either level) and
  a quarter pitch from every signal pin. The straps' via columns down to the rails would be kept out
  only where two islands' width fits between them, which holds on neither level: they stand 2.58 um apart
  on ASAP7 (islands 2.6 um wide) and 35.6 um on IHP (islands 24.3 um wide), so spare cells may sit under a
  via stack. In release 1.3,
  9 ASAP7 islands and 7 IHP islands left their grid point; the longest moves, 21.6 um and 226 um, took
  islands whose grid point lay inside the sample buffer to its edge.
- The cells of an island fill three rows centred on its point, and the legalizer of the placement stage
  places them with the logic.
- Every data input is tied low, and IHP's ``RESET_B`` high, through the pool's own tie cells, up to 8
  inputs on one, as the stitch stage shares the logic's ties. The stitch stage leaves the pool's ties alone,
  so that the pool's area stays apart from the logic's. Every output is open.
- Spare gates and the pool's tie cells are dont_touch. Spare flops are left free, since a dont_touch flop
  stops the clock tree builder: their clock pin is on ``clk`` before the tree (the ungated tree, with the 4
  ungated registers of the logic), their scan enable on ``scan_en``, and the stitch stage puts them on the
  chains like every other scan flop. A change then moves only a spare flop's data input, and a spare flop that
  becomes a working register stays on its chain, so the block keeps full scan.

The floorplan check adds the area of the ``spare_*`` cells and of the tie cells that drive their inputs, read
from the placed database, to the utilization at the outline, which the floorplan database alone gives
without the pool, and prints the pool's share on a line of its own. It fails when the islands or their cells
by function differ from the stage's settings, when the pool takes more than 0.7 point, when a data input is
not on a tie cell of its level, when a spare gate's output is loaded or a spare flop's output feeds anything
but the next scan input, when a spare flop is off the chains, and when a spare gate is free or a spare flop
dont_touch. ``make spare_break`` makes four bad pools from the placed database (the pool six times its
gates, an untied input, a loaded output, a flop off its chain) and needs the check to fail on each; CI runs
it on both levels.

The corrected planned sizes of 39,600 (ASAP7) and 31,700 (IHP) placed cells are the design's logic, and the
pool is counted beside them. The clock checks measure insertion and skew at every register clock pin, the
spare flops included.

Interfaces
----------

The ports, registers and the outcome of every collision on one resource are in the Milksnake-XPIC interface
description. Port delays count from the mean clock arrival at the block's registers at each corner,
because the top balances its tree against the block's insertion delay. The integration notes give the same
convention.

Clocking, reset and test
------------------------

One clock ``clk`` enters at the middle of the north edge. There is no asynchronous domain and no crossing.
Clock gates sit behind the wrapper ``clock_gate``, one file for each kit, with the test enable on ``scan_en``.
Each sample-buffer entry, each tap and each pipeline group with a valid has its own gate. Every gate enable
includes the registered reset and the tap clear, so that those registers load during reset and clear.

The tree is balanced at the register clock pins through the gates, never at the gate pins, because a gate's own
delay grows with its load. ASAP7 gates are sized from the ICG family by load, and the IHP wrapper drives its
registers through a clock buffer. Each IHP gate is placed beside that buffer before the tree is built: placed
apart, the unbuffered wire between them was estimated 0.17 ns slower than routed and left the lane-sum
registers 0.27 ns early (ihp-route-1). After the tree, each gated branch whose mean register arrival is early
by more than half a delay buffer gets delay buffers in front of its gate.

No branch is balanced late on purpose. At TAPS = 12 the IHP branch of ``sincos/final_*`` was balanced 0.2 ns
late for setup at global route (ihp-route-3); the TAPS = 6 build closes without it (ihp-route-6). Where a tree
net has more loads than the kit's fanout limit (8 on IHP), which the tree builder leaves on short trunks, the
tree stage splits its loads under new buffers before the branches are balanced.

The tree's upper nets, the half of each tree's levels nearest its root as the tree builder chooses them, are
routed at twice the kit's spacing on the clock routing layers, where the trunks run (M4 to M6 on ASAP7, Metal3
to Metal5 on IHP). The stubs from those layers down to the cell pins, and the leaf nets, keep the kit's rules,
because double spacing can't be held beside the rails and the neighbouring pins. The router also relaxes the
rule within a few track pitches of each pin that it connects and saves those shapes without it, so a later
routing session reads them under the full rule. The route stage therefore reads its result back and routes
again every other net that sits inside a trunk's rule there. The router probe of the final database (the
routed layout loaded into the router with nothing changed) must read no marker.

Scan is full scan with 8 chains, stitched by placement after global placement. The scan ports are declared in
the RTL, with ``scan_out`` tied low until insertion. ``scan_en`` is not registered, and drives the scan enables
and the gate test pins directly. Shift runs at 100 MHz (ASAP7) and 50 MHz (IHP). Mode ``shift`` times
``scan_en`` as data at the shift period, rising into shift and falling for a capture, and mode ``func`` holds it
at 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - ASAP7 period
     - IHP period
     - ``scan_en``
   * - ``func``
     - 1.0 ns
     - 6.0 ns
     - 0
   * - ``shift``
     - 10 ns
     - 20 ns
     - timed from the pin

Verification
~~~~~~~~~~~~

The testbench drives stimulus and compares every output in every cycle with the expected outputs that the
reference model writes (model/gen_cases.py), except in the cycles that shift leaves free (see Reset).
Bit 69 of each stimulus word drives ``scan_en``, which the model does not read. The cases of each size lie in a
folder of their own, tests/cases/taps12 and tests/cases/taps6, which the bench picks by the same define
``XPIC_TAPS`` that sets the design's size. The expected-output file of a case begins with a header word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:72
     - cycles
   * - 71:48
     - first cycle checked
   * - 47:24
     - output events
   * - 23:20
     - reserved
   * - 19:12
     - TAPS
   * - 11:4
     - flags
   * - 3:0
     - ``instance_id``

The bench ends with BENCH FAIL when the header is missing or its TAPS differs from the design's. The function
check regenerates the cases of both sizes and compares them with the committed ones.
