# Placement stage

source flow/setup.tcl

read_db $results/1_floorplan.odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints

# Scan chains follow a first, wire-length-only placement
global_placement -density $place_density -skip_io
source flow/scan.tcl
scan_stitch

# A buffer at every input port: sign-off asks for one wherever a port reaches
# logic, and the spine then drives one known load
buffer_ports -inputs -buffer_cell $port_buffer

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
run_hook after_global_placement

estimate_parasitics -placement
repair_timing -setup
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
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $results/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/reports/place_hold_paths.txt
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
