# Insertion delay and skew of clk through the hierarchy at one corner, timed
# flat: the lanes' clock pins, their registers and memories, and the top's
# own registers; fails on any budget that is missed

source scripts/engine_flat_read.tcl

proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]
}

set lane_pins {}
foreach pin [get_pins u_lane*/clk] {
    lappend lane_pins [get_property $pin arrival_max_rise]
}
set lane_sinks {}
set top_sinks {}
foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    if {[string match u_lane* [get_full_name $pin]]} {
        lappend lane_sinks [get_property $pin arrival_max_rise]
    } else {
        lappend top_sinks [get_property $pin arrival_max_rise]
    }
}
if {[llength $lane_pins] != 8 || ![llength $lane_sinks] || ![llength $top_sinks]} {
    error "clock: [llength $lane_pins] lane pins, [llength $lane_sinks] lane and [llength $top_sinks] top sinks"
}

lassign [spread $lane_pins] pin_first pin_last
lassign [spread $lane_sinks] lane_first lane_last lane_mean
lassign [spread $top_sinks] top_first top_last top_mean
set all_first [expr {min($lane_first, $top_first)}]
set all_last [expr {max($lane_last, $top_last)}]
set top_off [expr {max($top_last - $lane_mean, $lane_mean - $top_first)}]

puts [format "clock %s: lane clock pins %.1f to %.1f ps" $corner $pin_first $pin_last]
puts [format "clock %s: %d lane sinks %.1f to %.1f ps, mean %.1f ps" $corner [llength $lane_sinks] $lane_first $lane_last $lane_mean]
puts [format "clock %s: %d top registers %.1f to %.1f ps, mean %.1f ps" $corner [llength $top_sinks] $top_first $top_last $top_mean]

set failed {}
foreach {name value limit} [list \
    lane_pin_insertion $pin_last 270 \
    lane_pin_skew [expr {$pin_last - $pin_first}] 20 \
    top_from_lane_mean $top_off 40 \
    insertion $all_last 595 \
    skew [expr {$all_last - $all_first}] 100] {
    set state [expr {$value > $limit ? "FAIL" : "pass"}]
    if {$value > $limit} {
        lappend failed $name
    }
    puts [format "FIGURE engine_clock_%s_%s_ps %.1f" $name $corner $value]
    puts [format "clock %s: %-20s %6.1f ps against %3d ps  %s" $corner $name $value $limit $state]
}
if {[llength $failed]} {
    error "clock $corner: [join $failed {, }] over budget"
}
