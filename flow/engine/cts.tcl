# Engine clock tree stage: the H-tree and the builder's trees, then setup and
# hold repair against the propagated clocks at the slow and fast corners

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl

read_db $results/2_place.odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints
run_engine_hook after_constraints

source flow/engine/clock.tcl
detailed_placement

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $results/reports/cts_latency_before_repair.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
run_hook after_cts

estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1 > $results/reports/cts_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $results/reports/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/reports/cts_hold_paths.txt
report_corner_slacks cts
report_design_area

write_db $results/3_cts.odb
write_def $results/3_cts.def
