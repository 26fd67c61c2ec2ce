# Lane settings of the 1.1 GHz grade: the 1.0 GHz lane's, except as below

source flow/lane/setup.tcl
