# an output valid that ignores rst_n, which scripts/reset_x.sh must reject
s/decision_valid <= symbol_leave & rst_n;/decision_valid <= symbol_leave;/
