# The router's own end-of-run checks for the clock tree stage. Timing is left
# to the stage's reports and to sign-off: with two corners loaded, the
# router's timing checks stop on a guess of which corner to judge.
check_run {placement power_grid}
