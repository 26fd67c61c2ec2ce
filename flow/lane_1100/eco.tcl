# Lane ECO edits of the 1.1 GHz grade, as in the 1.0 GHz lane

source flow/lane/eco.tcl
