# Insertion delay and skew of the lane's clock on the finished layout, at one corner

source flow/setup.tcl

set corner [lindex $corners 0]
set spef $results/final.spef
if {![file exists $spef]} {
    error "clock: no parasitics at $spef"
}
read_db $results/final.odb
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# The tree as built, without the derates that the constraints add for timing
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set earliest ""
set latest ""
set sinks 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
        error "clock: [get_full_name $pin] has no clock arrival"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
    incr sinks
}
if {$sinks == 0} {
    error "clock: no register clock pins"
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock: %s corner, %d sinks, %.1f to %.1f ps (%s to %s)" $corner $sinks \
    [lindex $earliest 0] $insertion [lindex $earliest 1] [lindex $latest 1]]
puts [format "FIGURE lane_clock_insertion_%s_ps %.1f" $corner $insertion]
puts [format "FIGURE lane_clock_skew_%s_ps %.1f" $corner $skew]

set failed 0
if {$corner eq "slow" && $insertion > $::env(CLOCK_INSERTION_LIMIT)} {
    puts [format "clock: FAIL insertion %.1f ps over %s ps" $insertion $::env(CLOCK_INSERTION_LIMIT)]
    set failed 1
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    puts [format "clock: FAIL skew %.1f ps over %s ps" $skew $::env(CLOCK_SKEW_LIMIT)]
    set failed 1
}
if {$failed} {
    exit 1
}
