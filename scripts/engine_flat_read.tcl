# Flat timing session of the engine at one corner and in one mode: the top's
# and the lanes' final netlists, the kit's cells and memories, each lane copy
# with the lane's parasitics by its path

set corner $::env(FLAT_CORNER)
set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "flat: unknown mode $mode"
}
set platform $::env(PLATFORM_DIR)
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
    if {![file exists $::env($name)]} {
        error "flat: $name $::env($name) is missing"
    }
}
set_thread_count $::env(FLOW_THREADS)

set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
define_corners $corner
foreach flavour {LVT RVT SLVT} {
    dict for {group date} $library_dates {
        set name $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$date.lib
        if {[file exists $name.gz]} {
            set name $name.gz
        }
        read_liberty $name
    }
}
foreach memory {fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design engine

read_spef $::env(TOP_SPEF)
set lanes [get_cells -filter "ref_name == lane" *]
if {[llength $lanes] != 8} {
    error "flat: [llength $lanes] lane instances, not 8"
}
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(LANE_SPEF)
}

# Constraints after the parasitics, since port budgets count from the
# built tree's mean arrival
set ::clock_tree_built 1
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
read_sdc constraints/engine${grade}_$mode.sdc

# The memories have one typical view, so they take the lane's wider derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
