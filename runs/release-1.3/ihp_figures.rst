.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.3
     - release-1.2
   * - setup / hold, func, slow_1p08V_125C
     - +0.041 / +0.204 ns
     - +0.071 / +0.192 ns
   * - setup / hold, func, typ_1p20V_25C
     - +1.429 / +0.102 ns
     - +1.468 / +0.100 ns
   * - setup / hold, func, fast_1p32V_m40C
     - +1.827 / +0.037 ns
     - +1.850 / +0.046 ns
   * - setup / hold, shift, slow_1p08V_125C
     - +9.199 / +0.204 ns
     - +9.181 / +0.192 ns
   * - setup / hold, shift, typ_1p20V_25C
     - +9.817 / +0.102 ns
     - +9.806 / +0.100 ns
   * - setup / hold, shift, fast_1p32V_m40C
     - +10.178 / +0.037 ns
     - +10.168 / +0.046 ns
   * - clock insertion, mean at the registers (slowest corner)
     - 1.687 ns
     - 1.680 ns
   * - clock skew / port skew
     - 0.141 / 0.050 ns
     - 0.169 / 0.073 ns
   * - clock slew at the registers
     - 78.7 ps
     - 73.0 ps
   * - static drop
     - 0.13 % (1.61 mV)
     - 0.14 % (1.64 mV)
   * - power (typical, workload)
     - 35.98 mW
     - 35.13 mW
   * - synthesized cells
     - 31,273
     - 31,273
   * - placed cells
     - 32,107
     - 31,743
   * - cell area
     - 506,919.8 um2
     - 501,447.5 um2
   * - die
     - 1,262.520 x 631.260 um, 796,978.4 um2
     - 1,262.520 x 631.260 um, 796,978.4 um2
   * - utilization of the core
     - 66.33 %
     - 65.62 %
   * - wire length
     - 1,052,869 um
     - 1,038,763 um
   * - router violations / DRC of the GDS
     - 0 / 0
     - 0 / 0
