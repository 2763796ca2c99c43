# the router's checker, run afresh over the bypass change of a spliced database
read_db $::env(BYPASS_CHECK_DB)
drt::check_drc -box $::env(BYPASS_CHECK_BOX) -output_file $::env(BYPASS_CHECK_REPORT) -marker_name bypass
