# Routing stage

source flow/setup.tcl

read_db $results/3_cts.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints

# Lower layers give up part of their tracks to the cells' own wiring
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/reports/route_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook after_route

write_db $results/4_route.odb
write_def $results/4_route.def
