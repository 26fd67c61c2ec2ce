# Worst slacks of one level, mode and corner under one SDC; with
# HANDOFF_ARRIVALS set, also the clock arrivals that the port budgets count from

source flow/handoff/read_level.tcl

set sdc $::env(HANDOFF_SDC)
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    # The project's constraints place port budgets against the built tree
    set ::clock_tree_built 1
}
read_sdc $sdc

proc worst_slack_of {delay args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slacks: every path, then paths from the inputs and to the outputs,
# which are the only ones that the port budgets move
set report [open $::env(HANDOFF_SLACKS) w]
foreach {group selection} [list all {} inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    foreach {check delay} {setup max hold min} {
        set worst [worst_slack_of $delay {*}$selection]
        if {$worst eq ""} {
            set worst none
        }
        puts $report "$group $check $worst"
        puts "handoff timing $level $corner [file tail $sdc]: $group $check $worst"
    }
}
close $report

# Arrival at each budget's reference register, after the derates, as the
# timer uses it. The register is the one that the constraints chose while they
# were read, before the derates, so it is read back from the timer's own copy
# of the constraints rather than chosen again.
if {[info exists ::env(HANDOFF_ARRIVALS)]} {
    set written $::env(HANDOFF_ARRIVALS).sdc
    write_sdc $written
    set references {}
    set stream [open $written]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $stream

    set arrivals [open $::env(HANDOFF_ARRIVALS) w]
    dict for {clock pins} $references {
        if {[dict size $pins] != 1} {
            error "handoff: $clock has [dict size $pins] reference registers, not one"
        }
        set pin [get_pins [lindex [dict keys $pins] 0]]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $arrivals "$clock [get_full_name $pin] $early $late"
        puts "handoff arrival $level $corner $clock: [get_full_name $pin] early $early late $late"
    }
    close $arrivals
}
