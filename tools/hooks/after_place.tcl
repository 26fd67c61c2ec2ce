# The router's own end-of-run checks for the placement stage
check_run {placement power_grid timed}
