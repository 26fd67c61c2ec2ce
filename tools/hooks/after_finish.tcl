# The router's own end-of-run checks for the finished layout
check_run {placement power_grid routed route_violations}
