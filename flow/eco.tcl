# ECO round on a finished block

source flow/setup.tcl

read_db $results/$::env(ECO_FROM).odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $results/final.spef
run_hook after_constraints

remove_fillers
global_route -start_incremental
source flow/$block_name/eco.tcl
detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
run_hook after_eco

write_db $results/5_eco.odb
write_def $results/5_eco.def
write_verilog $results/5_eco.v
