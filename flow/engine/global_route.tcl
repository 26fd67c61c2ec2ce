# Engine global routing stage: route guides, then repair on their parasitics
# at the slow and fast corners

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl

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
run_engine_hook after_constraints

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/reports/global_route_congestion.rpt

estimate_parasitics -global_routing
report_corner_slacks "global route, before repair"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/global_route_congestion_repaired.rpt
check_placement -verbose
global_connect
run_engine_hook after_global_route

estimate_parasitics -global_routing
report_clock_skew -include_internal_latency -digits 1 > $results/reports/global_route_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $results/reports/global_route_latency.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/reports/global_route_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/reports/global_route_hold_paths.txt
report_corner_slacks "global route"
report_design_area

write_db $results/4_global_route.odb
