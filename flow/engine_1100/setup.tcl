# Engine settings of the 1.1 GHz grade: the 1.0 GHz top's, except as below

source flow/engine/setup.tcl

# The grade's own steps run after the 1.0 GHz top's hook of the same name:
# after_constraints builds the host port's fence (port_region.tcl)
rename run_engine_hook run_engine_hook_common
proc run_engine_hook {name} {
    run_engine_hook_common $name
    if {$name eq "after_constraints"} {
        uplevel #0 [list source flow/engine_1100/port_region.tcl]
    }
}

# Flat timing takes the port budgets from the mean arrival over every flop of
# the lanes as well, which at the fast corner came 4 ps after the one that
# the layout sees through the lane's views (trial 2: 314.6 against 310.6 ps,
# scan_out[16] at -1.0 ps flat and +3.0 ps in the layout). Hold is repaired
# with that much more in hand.
set hold_margin 10

# Flat timing reads the write stream's outputs about 29 ps worse than the
# layout does (a clean build: wr_data[329] from u_write_merge.read_pointer_q
# at +27.0 ps in the flow's finish and -2.0 ps flat), since it counts their
# 450 ps from the mean arrival over the lanes' flops as well. Setup is
# repaired with that much more in hand.
set setup_margin 45
