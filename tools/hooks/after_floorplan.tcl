# The router's own end-of-run checks for the floorplan stage
check_run {power_grid}
