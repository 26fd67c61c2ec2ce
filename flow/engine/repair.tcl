# Engine repair stage: setup and hold repaired on the routed layout's own
# parasitics at both corners, then the touched nets routed again

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl

read_db $results/5_route.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/engine/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints
run_engine_hook after_constraints

# The timer takes extracted parasitics only from a SPEF file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $results/5_route.spef
}
report_corner_slacks "routed, before repair"

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/repair_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook after_route

write_db $results/6_repair.odb
write_def $results/6_repair.def
