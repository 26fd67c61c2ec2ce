# The router's own end-of-run checks for the routing stage
check_run {placement power_grid routed route_violations timed hold}
