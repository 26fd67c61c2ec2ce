# Timing of a saved stage at one corner

source flow/setup.tcl

# One corner a session, as sign-off times it: with two loaded, the router's
# own timing checks stop on a guess of which corner to judge
set corner [lindex $corners 0]
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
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
source $platform/setRC.tcl

# Parasitics: extracted for the finished layout, estimated before it
if {$stage eq "final"} {
    read_spef $results/final.spef
} else {
    estimate_parasitics -placement
}

set prefix $results/reports/${stage}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > ${prefix}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
if {[info exists ::clock_tree_built]} {
    report_clock_skew -digits 1 > ${prefix}_skew.txt
    report_clock_latency -digits 1 > ${prefix}_latency.txt
}
puts "report: $stage at the $corner corner"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set ::report_checks [expr {$stage eq "2_place" ? {timed setup} : {clocked timed setup hold}}]
run_hook after_report
