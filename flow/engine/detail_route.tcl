# Engine detailed routing stage: wires on the guides that the global routing
# stage saved with its database, then fill

source flow/setup.tcl
source flow/engine/lane_views.tcl

read_db $results/4_global_route.odb
source flow/engine/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints
run_engine_hook after_constraints

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook after_route

write_db $results/5_route.odb
write_def $results/5_route.def
