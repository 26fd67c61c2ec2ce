# Finished layout, netlist and parasitics

source flow/setup.tcl

read_db $results/4_route.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# The kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
run_hook after_finish

report_checks -path_delay max -group_path_count 20 -digits 1 > $results/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/reports/final_hold_paths.txt
report_clock_skew -digits 1 > $results/reports/final_skew.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
