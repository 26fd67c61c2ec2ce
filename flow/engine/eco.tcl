# Engine ECO round on the repaired, routed layout: the last slew,
# capacitance, setup and hold misses, then the touched nets routed again

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl

read_db $results/6_repair.odb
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_repair.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_repair.spef
}
report_corner_slacks "repaired, before the ECO round"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# Timing repair on the routed parasitics rebuffers nets without checking
# their slew again, and sign-off's extraction reads a few percent more
# transition than ours (run M: 0.332 ns against the 0.32 ns limit behind a
# rebuffer of the intake broadcast). So the round repairs slew and load with
# a margin first.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Every port meets a buffer, an inverter or a register. Timing repair may
# rebuild a port's buffer into the logic ahead of it (run N: wr_data[322]
# came straight from an AO22 of the output queue's select), so such a port
# gets a buffer of its own again.
set port_buffer BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|DFF|SDF|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            lappend logic [$iterm getInst]
        }
    }
    if {$logic ne ""} {
        puts "eco: port [$bterm getName] meets [[lindex $logic 0] getName], buffered"
        insert_buffer -buffer_cell $port_buffer -net [$net getName]
    }
}

detailed_placement
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook after_route

write_db $results/7_eco.odb
write_def $results/7_eco.def
