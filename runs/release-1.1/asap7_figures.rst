.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.0
     - asap7-route-10
   * - setup / hold, func, SS
     - +16.36 / +32.03 ps
     - +3.95 / +24.81 ps
     - +20.20 / +30.39 ps
   * - setup / hold, func, TT
     - +202.35 / +15.30 ps
     - +162.24 / +15.48 ps
     - +193.37 / +16.62 ps
   * - setup / hold, func, FF
     - +261.23 / +5.30 ps
     - +251.75 / +5.38 ps
     - +266.21 / +2.64 ps
   * - setup / hold, shift, SS
     - +5198.87 / +32.03 ps
     - +5160.23 / +24.81 ps
     - +5195.00 / +30.39 ps
   * - setup / hold, shift, TT
     - +5284.54 / +15.30 ps
     - +5260.20 / +15.48 ps
     - +5290.33 / +16.62 ps
   * - setup / hold, shift, FF
     - +5326.98 / +5.30 ps
     - +5314.65 / +5.38 ps
     - +5342.11 / +2.64 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 248.45 ps
     - 257.87 ps
     - 243.86 ps
   * - clock skew / port skew
     - 36.87 / 20.08 ps
     - 42.59 / 13.85 ps
     - 42.25 / 17.43 ps
   * - clock slew at the registers
     - 31.8 ps
     - 33.4 ps
     - 38.8 ps
   * - static drop
     - 0.56 % (3.94 mV)
     - 0.45 % (3.15 mV)
     - 0.52 % (3.63 mV)
   * - power (typical, workload)
     - 16.98 mW
     - 17.72 mW
     - 16.88 mW
   * - synthesized cells
     - 45,722
     - 49,064
     - 45,970
   * - placed cells
     - 39,267
     - 45,353
     - 39,618
   * - cell area
     - 5,758.4 um2
     - 6,698.3 um2
     - 5,817.8 um2
   * - die
     - 138.240 x 69.120 um, 9,555.1 um2
     - 149.040 x 74.520 um, 11,106.5 um2
     - 138.240 x 69.120 um, 9,555.1 um2
   * - utilization of the core
     - 63.48 %
     - 63.29 %
     - 64.13 %
   * - wire length
     - 151,929 um
     - 167,598 um
     - 155,927 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
     - 0 / 0
