# Engine views for chip integration at one corner: its timing model, and at
# the slow corner its abstract

source flow/handoff/read_level.tcl

# As for the lane's views: scan paths stay timed, clocks as built
set ::flow_scan_free 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set views $::env(HANDOFF_VIEWS)
file mkdir $views

# Timing model, with the tree's real latency in its clock arcs
report_clock_latency -digits 1
write_timing_model -corner $corner -library_name engine_$corner $views/engine_$corner.lib

# Every layer in use is obstructed over the whole outline; the signal pins
# are opened again outside this session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/engine.occupied.lef
}

# Power straps on M8 and M9, which the abstract gives as the supply pins
if {$corner eq "slow"} {
    set power [open $views/engine.power w]
    foreach name {VDD VSS} {
        set net [[ord::get_db_block] findNet $name]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} {
                    continue
                }
                set corners {}
                foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lappend corners [ord::dbu_to_microns $value]
                }
                puts $power "$name $layer $corners"
            }
        }
    }
    close $power
}
