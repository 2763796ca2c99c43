.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2
     - release-1.1
   * - setup / hold, func, slow_1p08V_125C
     - +0.071 / +0.192 ns
     - +0.079 / +0.191 ns
   * - setup / hold, func, typ_1p20V_25C
     - +1.468 / +0.100 ns
     - +1.462 / +0.099 ns
   * - setup / hold, func, fast_1p32V_m40C
     - +1.850 / +0.046 ns
     - +1.846 / +0.045 ns
   * - setup / hold, shift, slow_1p08V_125C
     - +9.181 / +0.192 ns
     - +9.181 / +0.191 ns
   * - setup / hold, shift, typ_1p20V_25C
     - +9.806 / +0.100 ns
     - +9.806 / +0.099 ns
   * - setup / hold, shift, fast_1p32V_m40C
     - +10.168 / +0.046 ns
     - +10.168 / +0.045 ns
   * - clock insertion, mean at the registers (slowest corner)
     - 1.680 ns
     - 1.681 ns
   * - clock skew / port skew
     - 0.169 / 0.073 ns
     - 0.170 / 0.074 ns
   * - clock slew at the registers
     - 73.0 ps
     - 73.0 ps
   * - static drop
     - 0.14 % (1.64 mV)
     - 0.14 % (1.64 mV)
   * - power (typical, workload)
     - 35.13 mW
     - 35.14 mW
   * - synthesized cells
     - 31,273
     - 31,273
   * - placed cells
     - 31,743
     - 31,743
   * - cell area
     - 501,447.5 um2
     - 501,447.5 um2
   * - die
     - 1,262.520 x 631.260 um, 796,978.4 um2
     - 1,262.520 x 631.260 um, 796,978.4 um2
   * - utilization of the core
     - 65.62 %
     - 65.62 %
   * - wire length
     - 1,038,763 um
     - 1,038,904 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
