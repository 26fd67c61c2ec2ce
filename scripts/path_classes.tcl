# Worst setup path of each path class of a lane database (PATH_STAGE, placed
# by default), with estimated wires before routing

source flow/setup.tcl
set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "2_place"}]
read_db $results/$stage.odb
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
if {$stage eq "2_place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

set memories [get_cells -filter "ref_name =~ fakeram*" *]
set classes [list \
    "bit packer offset loop" [list -to [get_cells u_bit_packer.*]] \
    "dictionary compare" [list -to [get_cells u_word_coder.*]] \
    "SRAM read data" [list -from $memories] \
    "input ports" [list -from [all_inputs -no_clocks]] \
    "output ports" [list -to [all_outputs]] \
    "whole lane" {}]

foreach {name options} $classes {
    puts "path class: $name"
    report_checks -path_delay max -group_path_count 1 -fields {} -digits 1 {*}$options
}

foreach flavour {L R SL} {
    set count($flavour) 0
}
set total 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        incr count($flavour)
        incr total
    }
}
puts [format "path_classes: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}] [expr {100.0 * $count(SL) / $total}]]
