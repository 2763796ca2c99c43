.. list-table::
   :header-rows: 1

   * - Figure
     - xpic_asap7 (release-1.0)
     - xpic_asap7 (asap7-route-9)
   * - setup / hold, func, SS
     - +3.95 / +24.81 ps
     - +3.95 / +24.81 ps
   * - setup / hold, func, TT
     - +162.24 / +15.48 ps
     - +162.24 / +15.48 ps
   * - setup / hold, func, FF
     - +251.75 / +5.38 ps
     - +251.75 / +5.38 ps
   * - setup / hold, shift, SS
     - +5160.23 / +24.81 ps
     - +5160.23 / +24.81 ps
   * - setup / hold, shift, TT
     - +5260.20 / +15.48 ps
     - +5260.20 / +15.48 ps
   * - setup / hold, shift, FF
     - +5314.65 / +5.38 ps
     - +5314.65 / +5.38 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 257.87 ps
     - 257.87 ps
   * - clock skew / port skew
     - 42.59 / 13.85 ps
     - 42.59 / 13.85 ps
   * - clock slew at the registers
     - 33.4 ps
     - 33.4 ps
   * - static drop
     - 0.45 % (3.15 mV)
     - 0.45 % (3.15 mV)
   * - power (typical, workload)
     - 17.72 mW
     - 17.72 mW
   * - synthesized cells
     - 49,064
     - 49,064
   * - placed cells
     - 45,353
     - 45,353
   * - cell area
     - 6,698.3 um2
     - 6,698.3 um2
   * - die
     - 149.040 x 74.520 um, 11,106.5 um2
     - 149.040 x 74.520 um, 11,106.5 um2
   * - utilization of the core
     - 63.29 %
     - 63.29 %
   * - wire length
     - 167,598 um
     - 167,598 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
