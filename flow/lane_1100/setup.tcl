# Lane settings of the 1.1 GHz grade: the 1.0 GHz lane's, except as below

source flow/lane/setup.tcl

# With the 1.0 GHz lane's 40 ps target, the grade's routed tree spread over
# 48.6 ps at the slow corner (a buffer-pool macro at 219.6 ps, the clock
# control's wake register at 268.1 ps), over the lane's 40 ps. The builder
# gets 25 ps, the routed spread of the 1.0 GHz lane.
set clock_skew_target 25
