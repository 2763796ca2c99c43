.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.0
     - ihp-route-10
   * - setup / hold, func, slow_1p08V_125C
     - +0.079 / +0.191 ns
     - +0.027 / +0.235 ns
     - +0.079 / +0.191 ns
   * - setup / hold, func, typ_1p20V_25C
     - +1.462 / +0.099 ns
     - +1.386 / +0.119 ns
     - +1.462 / +0.099 ns
   * - setup / hold, func, fast_1p32V_m40C
     - +1.846 / +0.045 ns
     - +1.875 / +0.050 ns
     - +1.846 / +0.045 ns
   * - setup / hold, shift, slow_1p08V_125C
     - +9.181 / +0.191 ns
     - +8.446 / +0.235 ns
     - +9.181 / +0.191 ns
   * - setup / hold, shift, typ_1p20V_25C
     - +9.806 / +0.099 ns
     - +9.460 / +0.119 ns
     - +9.806 / +0.099 ns
   * - setup / hold, shift, fast_1p32V_m40C
     - +10.168 / +0.045 ns
     - +9.938 / +0.050 ns
     - +10.168 / +0.045 ns
   * - clock insertion, mean at the registers (slowest corner)
     - 1.681 ns
     - 1.630 ns
     - 1.681 ns
   * - clock skew / port skew
     - 0.170 / 0.074 ns
     - 0.163 / 0.078 ns
     - 0.170 / 0.074 ns
   * - clock slew at the registers
     - 73.0 ps
     - 90.0 ps
     - 73.0 ps
   * - static drop
     - 0.14 % (1.64 mV)
     - 0.13 % (1.55 mV)
     - 0.14 % (1.64 mV)
   * - power (typical, workload)
     - 35.14 mW
     - 34.63 mW
     - 35.14 mW
   * - synthesized cells
     - 31,273
     - 31,271
     - 31,273
   * - placed cells
     - 31,743
     - 31,709
     - 31,743
   * - cell area
     - 501,447.5 um2
     - 499,838.2 um2
     - 501,447.5 um2
   * - die
     - 1,262.520 x 631.260 um, 796,978.4 um2
     - 1,262.520 x 631.260 um, 796,978.4 um2
     - 1,262.520 x 631.260 um, 796,978.4 um2
   * - utilization of the core
     - 65.62 %
     - 65.41 %
     - 65.62 %
   * - wire length
     - 1,038,904 um
     - 1,057,325 um
     - 1,038,904 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
     - 0 / 0
