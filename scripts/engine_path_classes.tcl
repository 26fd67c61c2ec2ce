# Worst setup path of each path class of a top database (PATH_STAGE, placed
# by default), at the session's first corner, with estimated wires before
# routing and the layout's own extraction after it

source flow/setup.tcl
source flow/engine/lane_views.tcl
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "2_place"}]
read_db $results/$stage.odb
source $platform/setRC.tcl
switch -glob $stage {
    2_place {
        estimate_parasitics -placement
    }
    3_cts {
        estimate_parasitics -placement
    }
    4_global_route {
        estimate_parasitics -global_routing
    }
    default {
        source flow/engine/rc.tcl
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $results/reports/path_classes.spef
        read_spef $results/reports/path_classes.spef
    }
}

# Constraints after the parasitics, since the port budgets count from the
# tree's mean arrival once it is built
set ::flow_scan_free 1
if {$stage ne "2_place"} {
    set ::clock_tree_built 1
}
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
if {$stage ne "2_place"} {
    set_propagated_clock [all_clocks]
}

set host_in [get_ports {cmd_valid cmd_tag[*] cmd_lane[*] cpl_ready free_valid free_data[*]}]
set host_out [get_ports {cmd_ready cpl_valid cpl_data[*] free_ready}]
set intake_in [get_ports {in_valid in_data[*] in_lane[*]}]
set write_out [get_ports {wr_valid wr_data[*] wr_addr[*]}]
set classes [list \
    "host port inputs (550 ps)" [list -from $host_in] \
    "host port outputs (550 ps)" [list -to $host_out] \
    "intake inputs (400 ps)" [list -from $intake_in] \
    "in_ready (400 ps)" [list -to [get_ports in_ready]] \
    "write stream outputs (450 ps)" [list -to $write_out] \
    "wr_ready (450 ps)" [list -from [get_ports wr_ready]] \
    "completion merge" [list -to [get_cells u_completion_merge.*]] \
    "free router" [list -to [get_cells u_free_router.*]] \
    "whole top" {}]

foreach {name options} $classes {
    puts "path class: $name"
    report_checks -path_delay max -group_path_count 1 -fields {} -digits 1 {*}$options
}
