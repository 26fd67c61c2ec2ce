# Lane clock tree of the 1.1 GHz grade, built as in the 1.0 GHz lane

source flow/lane/clock.tcl
