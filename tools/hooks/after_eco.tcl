# The router's own end-of-run checks after an ECO round
check_run {placement power_grid routed route_violations}
