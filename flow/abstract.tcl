# Abstract of a block for its parent

source flow/setup.tcl

read_db $results/$::env(ABSTRACT_FROM).odb
set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
estimate_parasitics -placement

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold misses at the top
file mkdir $results/abstract
set corner [lindex $corners 0]
if {$corner eq "slow"} {
    write_abstract_lef $results/abstract/$design.lef
}
write_timing_model -corner $corner -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
