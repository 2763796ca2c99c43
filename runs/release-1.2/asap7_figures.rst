.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.1
   * - setup / hold, func, SS
     - +16.32 / +32.10 ps
     - +16.36 / +32.03 ps
   * - setup / hold, func, TT
     - +204.59 / +15.57 ps
     - +202.35 / +15.30 ps
   * - setup / hold, func, FF
     - +261.24 / +5.55 ps
     - +261.23 / +5.30 ps
   * - setup / hold, shift, SS
     - +5199.20 / +32.10 ps
     - +5198.87 / +32.03 ps
   * - setup / hold, shift, TT
     - +5284.42 / +15.57 ps
     - +5284.54 / +15.30 ps
   * - setup / hold, shift, FF
     - +5327.14 / +5.55 ps
     - +5326.98 / +5.30 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 248.50 ps
     - 248.45 ps
   * - clock skew / port skew
     - 37.16 / 19.94 ps
     - 36.87 / 20.08 ps
   * - clock slew at the registers
     - 31.1 ps
     - 31.8 ps
   * - static drop
     - 0.56 % (3.94 mV)
     - 0.56 % (3.94 mV)
   * - power (typical, workload)
     - 16.97 mW
     - 16.98 mW
   * - synthesized cells
     - 45,722
     - 45,722
   * - placed cells
     - 39,266
     - 39,267
   * - cell area
     - 5,758.1 um2
     - 5,758.4 um2
   * - die
     - 138.240 x 69.120 um, 9,555.1 um2
     - 138.240 x 69.120 um, 9,555.1 um2
   * - utilization of the core
     - 63.48 %
     - 63.48 %
   * - wire length
     - 151,801 um
     - 151,929 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
