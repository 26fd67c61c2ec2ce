# Floorplan stage

source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design $design

set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
run_hook after_constraints

# Area of the scan netlist, standard cells and macros apart: each flop is
# counted at the size of the scan flop that will replace it
source flow/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[scan_twin $master] ne "NULL"} {
        set master [scan_twin $master]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: scan netlist cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

source flow/$block_name/floorplan.tcl
source flow/pdn.tcl

scan_swap
global_connect

run_hook after_floorplan

report_design_area

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
