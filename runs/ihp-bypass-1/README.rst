ihp-bypass-1
============

Attempts at the bypass ECO stage on release 1.3's routed IHP database (development runs, 3 or 7 threads). The
IHP pool holds the same kinds as ASAP7's, but its islands are 205 um apart, its fold registers sit at the west
edge 116 um from the nearest island, and its pins offer fewer access points, so the route of the change met
faults that ASAP7 did not. Each attempt below changed the spares, the gating point or the way the route holds
and splices, for the cause named; none adds a cell.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Route of the change
     - Cause found
   * - 1 (commit 3b5d527)
     - control on island 06 (41 um from its anchor), fold on island 12, the fold's fourth gate on the mux2
     - 18 markers after 64 iterations (30 minutes)
     - island 06 lies under control's clock and signal wires: the and2's output pin under a held clock wire
       (``bypass_packet_bit`` short to ``clknet_1_0__leaf_control/first_clk``), two of its tie nets too close;
       branch vias beside their nets' own vias at pins with one access point
   * - 2
     - island 06 passed over; control on island 13 (132 um)
     - 3 markers
     - island 12's mux2 output beside ``sincos/net13452``; the data pin of fold register y[0] beside the held
       output wire of x (``sincos/pipeline[0].x[0]``)
   * - 4 (commit 587e8eb)
     - fold gates on and2, nand2 and nor2 without the mux2; held nets with the router's patches
     - 1 marker
     - the y[0] data pin alone: every access the route finds comes within 0.18 um of x's via enclosure
   * - 5 (commit e0053bd)
     - markers blocked and the change routed again
     - 1, 2, then 4 markers
     - the block at y[0]'s pin leaves no access at all
   * - 6
     - gating point moved: the two quadrant decodes are gated at their drivers, so the or that feeds y[0] reads
       zero and y[0]'s data net stays as saved; x takes a nor2 of its inverted data
     - 0 markers; the checker finds 1 in every round
     - a cut short of ``control/_086_`` with itself: the branch's via lands beside the net's own via on a pin
       with one access point
   * - 7
     - the branch moves to the net's next pin after such a marker
     - 0 markers; the checker finds the same short at each pin
     - as in attempt 6
   * - 8 (commit d3ec6a9)
     - a branch's lone via on its net's own via is left out; its wire lies on that via
     - 0 markers; the checker finds none in round 0
     - none
   
Attempt 3 broke off when the route script was edited during the run, and counts for nothing.

Attempt 8, in the log of its stage::

    [INFO FLW-0808] group control: island 13 at (319.30, 523.66), 132.1 um from its anchor at (255.36, 455.49)
    [INFO FLW-0808] group fold: island 12 at (110.53, 524.41), 116.2 um from its anchor at (39.92, 478.80)
    [INFO FLW-0835] sincos/_790_ moves from sincos/_302_ to bypass_fold_y_mid_source
    [INFO FLW-0835] sincos/_789_ moves from sincos/_301_ to bypass_fold_y_high_source
    [INFO FLW-0819] round 0: the route of the change left 0 violations on its nets (2 between a branch and the
      net it joins)
    [INFO FLW-0874] bypass_branch_1: 1 vias on control/_086_'s own vias left out
    [INFO FLW-0870] round 0: the router's checker finds 0 markers on the change's nets
    [INFO FLW-0825] the change is wired on Metal1 Metal2 Metal3: 20 nets routed whole, 4 branches on nets that
      keep their wires, after 1 rounds
    [INFO FLW-0827] 0 of 31822 untouched nets have other wires after the change ; 4 tapped nets keep every wire
      of their own

Timing at the flow's extraction, before and after the change (ns)::

    7_bypass before slow: setup WNS 0.041, hold WNS 0.205       after: 0.036, 0.205
    7_bypass before typical: setup WNS 1.423, hold WNS 0.107    after: 1.423, 0.107
    7_bypass before fast: setup WNS 1.818, hold WNS 0.045       after: 1.818, 0.045

The branch of ``word_q[8]`` runs about 300 um on Metal3 from the input register on the west edge to island 13,
since the net has no pin nearer control; at 6.0 ns that costs nothing at the register it feeds.

.. image:: ihp_changes.png
   :width: 600

The changed nets of attempt 8, drawn by ``make bypass_picture``.
