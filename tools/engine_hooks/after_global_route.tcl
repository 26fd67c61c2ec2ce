# The router's own end-of-run checks for the engine's global routing stage;
# timing is left to the stage's reports, as after the clock tree
check_run {placement power_grid}
