# Views of a routed block for its parent

source flow/setup.tcl

read_db $results/final.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock to output and hide hold misses at the top
set corner [lindex $corners 0]
set views $results/abstract
file mkdir $views

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Timing model, with the tree's real latency in its clock arcs
report_clock_latency -digits 1
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# Every layer in use is obstructed over the whole outline; the pins are
# opened again outside this session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.occupied.lef
}
