# Engine placement stage: a first placement for scan order, chains stitched
# through the lanes, then timing-driven placement at the slow corner and repair

source flow/setup.tcl
source flow/engine/lane_views.tcl

read_db $results/1_floorplan.odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints
run_engine_hook after_constraints

# Port buffers, which the chains' scan outputs reuse. Those of the inputs
# are kept as placed: where slack was plenty, repair took some of them out
# and left an input port (apb_paddr[5] and six more) meeting logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port [all_inputs -no_clocks] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set_dont_touch [get_property $pin instance]
    }
}

# Scan chains follow a first, wire-length-only placement
global_placement -density $place_density
source flow/scan.tcl
source flow/engine/scan.tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
run_hook after_global_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
run_hook after_place

# Every supply pin on its net
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr open_supplies] <= 20} {
                puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open_supplies} {
    error "place: $open_supplies supply pins are unconnected"
}

# Timing at the slow corner
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    > $results/reports/place_check_setup.txt
report_checks -path_delay max -group_path_count 50 -fields {slew cap fanout} -digits 1 \
    > $results/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/reports/place_hold_paths.txt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage > $results/reports/place_cells.txt

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v

set gaps [read [open $results/reports/place_check_setup.txt]]
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "place: constraints leave ports or endpoints untimed"
}
