.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.3
     - release-1.2
   * - setup / hold, func, SS
     - +18.24 / +26.52 ps
     - +16.32 / +32.10 ps
   * - setup / hold, func, TT
     - +201.72 / +13.67 ps
     - +204.59 / +15.57 ps
   * - setup / hold, func, FF
     - +257.86 / +3.53 ps
     - +261.24 / +5.55 ps
   * - setup / hold, shift, SS
     - +5200.01 / +26.52 ps
     - +5199.20 / +32.10 ps
   * - setup / hold, shift, TT
     - +5285.83 / +13.67 ps
     - +5284.42 / +15.57 ps
   * - setup / hold, shift, FF
     - +5330.98 / +3.53 ps
     - +5327.14 / +5.55 ps
   * - clock insertion, mean at the registers (slowest corner)
     - 247.26 ps
     - 248.50 ps
   * - clock skew / port skew
     - 41.30 / 24.82 ps
     - 37.16 / 19.94 ps
   * - clock slew at the registers
     - 32.7 ps
     - 31.1 ps
   * - static drop
     - 0.48 % (3.37 mV)
     - 0.56 % (3.94 mV)
   * - power (typical, workload)
     - 17.15 mW
     - 16.97 mW
   * - synthesized cells
     - 45,722
     - 45,722
   * - placed cells
     - 39,827
     - 39,266
   * - cell area
     - 5,819.9 um2
     - 5,758.1 um2
   * - die
     - 138.240 x 69.120 um, 9,555.1 um2
     - 138.240 x 69.120 um, 9,555.1 um2
   * - utilization of the core
     - 64.15 %
     - 63.48 %
   * - wire length
     - 154,430 um
     - 151,801 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
