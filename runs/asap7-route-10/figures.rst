.. list-table::
   :header-rows: 1

   * - Figure
     - xpic_asap7 (asap7-route-10)
     - xpic_asap7 (release-1.0)
   * - setup / hold, func, SS
     - +20.20 / +30.39 ps
     - +3.95 / +24.81 ps
   * - setup / hold, func, TT
     - +193.37 / +16.62 ps
     - +162.24 / +15.48 ps
   * - setup / hold, func, FF
     - +266.21 / +2.64 ps
     - +251.75 / +5.38 ps
   * - setup / hold, shift, SS
     - +5195.00 / +30.39 ps
     - +5160.23 / +24.81 ps
   * - setup / hold, shift, TT
     - +5290.33 / +16.62 ps
     - +5260.20 / +15.48 ps
   * - setup / hold, shift, FF
     - +5342.11 / +2.64 ps
     - +5314.65 / +5.38 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 243.86 ps
     - 257.87 ps
   * - clock skew / port skew
     - 42.25 / 17.43 ps
     - 42.59 / 13.85 ps
   * - clock slew at the registers
     - 38.8 ps
     - 33.4 ps
   * - static drop
     - 0.52 % (3.63 mV)
     - 0.45 % (3.15 mV)
   * - power (typical, workload)
     - 16.88 mW
     - 17.72 mW
   * - synthesized cells
     - 45,970
     - 49,064
   * - placed cells
     - 39,618
     - 45,353
   * - cell area
     - 5,817.8 um2
     - 6,698.3 um2
   * - die
     - 138.240 x 69.120 um, 9,555.1 um2
     - 149.040 x 74.520 um, 11,106.5 um2
   * - utilization of the core
     - 64.13 %
     - 63.29 %
   * - wire length
     - 155,927 um
     - 167,598 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
