# Engine finish: the routed database and netlist, parasitics for each corner,
# and the final timing reports

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl

read_db $results/7_eco.odb
source flow/engine/rc.tcl

# Written before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction, read by that corner alone
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow typical fast} {
    file copy -force $results/final.spef $results/final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $results/final_$corner.spef
}

# Constraints after the parasitics, since the port budgets count from the
# routed tree's mean arrival, as sign-off reads them
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
run_hook after_finish

report_checks -path_delay max -group_path_count 20 -digits 1 > $results/reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $results/reports/final_hold_paths.txt
report_clock_skew -include_internal_latency -digits 1 > $results/reports/final_skew.txt
report_clock_latency -include_internal_latency -digits 1 > $results/reports/final_latency.txt
report_corner_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
