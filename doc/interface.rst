Interface
=========

Every port is synchronous to the rising edge of ``clk``. Every functional input is registered at the boundary
and every output comes straight from a register. The cycle numbers and arithmetic that the ports carry are
defined in the specification (doc/plan.rst), whose cycle 0 is the cycle of a main word at the west edge.

The ports are the same at every tap count. ``xpic_asap7`` has TAPS = 12 and ``xpic_ihp`` TAPS = 6, the counts
whose placed cells come nearest each level's planned size. Both carry one symbol every 6 cycles with the same
latencies, and their outputs differ only through the filter's length.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 8 56

   * - Edge
     - Port
     - Bits
     - Direction
     - Meaning
   * - west
     - ``main_in_i``, ``main_in_q``
     - 14 each
     - in
     - soft symbol (Q2.12), or packet word
   * - west
     - ``main_in_valid``
     - 1
     - in
     - a main word is present
   * - west
     - ``main_in_packet``
     - 1
     - in
     - the word is a configuration packet (read only with ``main_in_valid``)
   * - west
     - ``phase_in``, ``phase_in_valid``
     - 12, 1
     - in
     - carrier phase of this polarization, 4096 steps a turn
   * - west
     - ``xpol_in_i``, ``xpol_in_q``, ``xpol_in_valid``
     - 12, 12, 1
     - in
     - cross-polarized T/2 sample (Q1.11)
   * - east
     - ``main_out_i``, ``main_out_q``
     - 14 each
     - out
     - corrected symbol z, or the forwarded packet word
   * - east
     - ``main_out_valid``, ``main_out_packet``
     - 1 each
     - out
     - a word leaves, and whether it is a packet
   * - east
     - ``decision_i``, ``decision_q``
     - 10 each
     - out
     - slicer decision (Q2.8)
   * - east
     - ``error_i``, ``error_q``
     - 10 each
     - out
     - slicer error, 256 LSB to the level half-spacing
   * - east
     - ``decision_valid``
     - 1
     - out
     - decision and error of a symbol leave
   * - north
     - ``clk``
     - 1
     - in
     - the only clock
   * - south
     - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, at least 4 cycles with ``scan_en`` low
   * - south
     - ``instance_id``
     - 4
     - in
     - static strap, stable from the first cycle of reset; registered, then compared with the packet ID field
   * - south
     - ``scan_en``
     - 1
     - in
     - shift enable and clock-gate test enable, 0 in functional mode
   * - south
     - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - eight scan chains (``scan_out`` is low in the RTL until insertion)

Each east stream pin lies at the same height as its west partner, so that a column of instances is joined by
abutment or straight wires.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers at each corner. The chip balances its own
tree against the block's insertion delay, so an outside register and the block's registers switch together.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - ASAP7
     - IHP
   * - ``xpol_in_*``
     - 55% of the period
     - 550 ps
     - 3.3 ns
   * - other inputs
     - 40% of the period
     - 400 ps
     - 2.4 ns
   * - outputs
     - 45% of the period
     - 450 ps
     - 2.7 ns

Registers
---------

The block has no register port. Its configuration is written by packets only, and each symbol carries the
values in force at its strobe.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Written by
     - Reset value
   * - step exponent k
     - 4
     - taken packet, ``main_in_i[9:6]``, 0 to 3 taken as 4
     - 12
   * - loop delay D
     - 4
     - taken packet, ``main_in_i[5:2]``, 9 to 15 taken as 8
     - 0
   * - constellation code q
     - 3
     - taken packet, ``main_in_q[13:11]``, 6 and 7 taken as 5
     - 5
   * - freeze
     - 1
     - taken packet, ``main_in_q[10]``
     - 0
   * - bypass (release 1.4)
     - 1
     - taken packet, ``main_in_q[8]``
     - 0
   * - carrier phase
     - 12
     - ``phase_in`` with ``phase_in_valid``
     - 0
   * - taps (TAPS complex, 20 + 20 bits)
     - 40 each
     - LMS units, tap clear
     - 0
   * - sample buffer (TAPS + 24 entries, 12 + 12 bits)
     - 24 each
     - ``xpol_in_*`` with ``xpol_in_valid``
     - 0

A packet is taken when its ID field ``main_in_i[13:10]`` equals ``instance_id`` as registered at the boundary in
the cycle before. A tap clear
(``main_in_q[9]``) is an action, not a stored value. In release 1.3 and earlier there is no bypass register and
``main_in_q[8]`` is reserved. The other bits of a packet, ``main_in_i[1:0]`` and ``main_in_q[7:0]``, are
reserved and ignored in both releases.

Shared resources
----------------

Where two requests meet on one register or resource, the outcome is fixed as below. None of them stalls an
input, since the block has no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Collision
     - Outcome
   * - FIR read and LMS write of one tap in the same cycle
     - The read gives the old value. The write takes effect at the end of the cycle.
   * - Two symbols' updates of one tap
     - They never meet, because words are at least 6 cycles apart. Each update adds to the value written by the
       previous one.
   * - Sample write and window read of one entry in the same cycle
     - The read gives the old content. A read in cycle r sees the samples that arrived up to cycle r - 2.
   * - Sample write into an entry of a window whose LMS read is still due
     - The LMS unit reads the newer sample. In operation this needs more than 8 samples in the symbol's cycles
       1 to 18, or a loop delay above 8, which the register does not hold.
   * - Tap clear and updates in flight
     - Every tap is zero at the end of the packet's cycle 1. Every write of an earlier symbol at that edge or
       later is cancelled, and the clear wins over a write at the same edge.
   * - Packet and symbols in flight
     - Symbols accepted before the packet keep their configuration. Symbols from 6 cycles after it use the new
       values.
   * - Freeze, bypass and tap clear together
     - They act independently. A symbol starts an update only when freeze and bypass are both 0, and a tap
       clear in a packet that sets bypass still zeroes every tap.
   * - Two packets in a row
     - Each is taken in order, 6 or more cycles apart, and the later one's values stand.
   * - A main word closer than 6 cycles to the last accepted word
     - The word is dropped whole. It is not forwarded and does not restart the spacing.
   * - A symbol without ``phase_in_valid``
     - The symbol uses the phase register, which holds the last phase received.
   * - ``phase_in_valid`` without a symbol
     - The phase register loads. The next symbol uses it unless another phase arrives first.
   * - ``main_in_packet`` without ``main_in_valid``
     - Ignored.
   * - ``rst_n`` low and any input
     - Refused in exactly the cycles in which ``rst_n`` is low. Inputs in the first cycle with ``rst_n`` high
       are accepted.
   * - ``rst_n`` low and words or updates in flight
     - A word is lost if ``rst_n`` is low in any cycle from its cycle 1 to its cycle 13, and every update in
       flight is cancelled. East outputs are zero from the cycle after ``rst_n`` is first seen low.

Output values
-------------

In the cycle in which a word leaves, ``main_out_valid`` is high. For a symbol, ``main_out_packet`` is low and
``decision_valid`` is high, with the decision and error of the same symbol. For a packet,
``main_out_packet`` is high and ``decision_valid`` stays low. In every other cycle the valids are low, and
``main_out_i`` and ``main_out_q`` hold the value of the last word that left, or zero since the last reset.
``main_out_packet`` holds the flag of the last word that left (zero since the last reset). ``decision_*`` and
``error_*`` load only when a symbol leaves, and otherwise hold the last symbol's values (zero since the last
reset).
