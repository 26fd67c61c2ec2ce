# The router's own end-of-run checks for the routing stage; timing as after
# the clock tree
check_run {placement power_grid routed route_violations}
