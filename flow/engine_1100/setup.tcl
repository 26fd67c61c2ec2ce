# Engine settings of the 1.1 GHz grade: the 1.0 GHz top's, except as below

source flow/engine/setup.tcl
