# Abstract of a block for its parent: the LEF once, and the Liberty view of
# the one corner that this session has loaded

source flow/setup.tcl

read_db $results/$::env(ABSTRACT_FROM).odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $results/abstract
set corner [lindex $corners 0]
if {$corner eq "slow"} {
    write_abstract_lef $results/abstract/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
