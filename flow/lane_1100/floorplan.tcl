# Lane floorplan of the 1.1 GHz grade: the 1.0 GHz lane's outline and macro places

source flow/lane/floorplan.tcl
