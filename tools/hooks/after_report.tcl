# The router's own timing checks of a one-corner report session
check_run $::report_checks
