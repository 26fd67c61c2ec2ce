# Clock tree stage

source flow/setup.tcl

read_db $results/2_place.odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints

source flow/$block_name/clock.tcl

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
run_hook after_cts

estimate_parasitics -placement
report_clock_skew -digits 1 > $results/reports/cts_skew.txt
report_clock_latency -digits 1 > $results/reports/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $results/reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/reports/cts_hold_paths.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $results/3_cts.odb
write_def $results/3_cts.def
