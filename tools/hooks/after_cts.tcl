# The router's own end-of-run checks for the clock tree stage
check_run {placement power_grid clocked timed hold}
