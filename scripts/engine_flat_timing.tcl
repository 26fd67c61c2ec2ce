# Worst setup and hold slack across the lane boundary and inside the lanes,
# timed flat at one corner in one mode; fails on a negative slack

source scripts/engine_flat_read.tcl

set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.txt
report_check_types -max_slew -max_capacitance -violators > $report.electrical.txt

set failed 0
foreach {check delay} {setup max hold min} {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        error "flat: no $check paths at the $corner corner in mode $mode"
    }
    set state [expr {$worst < 0 ? "FAIL" : "pass"}]
    if {$worst < 0} {
        set failed 1
    }
    set key [expr {$mode eq "func" ? "" : "${mode}_"}]
    puts [format "FIGURE engine_flat_%s%s_%s_ps %.1f" $key $check $corner $worst]
    puts [format "flat timing %s %s %s: worst slack %.1f ps at %s, tns %.1f ps  %s" $mode $corner $check $worst $endpoint \
        [expr {[sta::total_negative_slack_cmd $delay] * 1e12}] $state]
}
if {$failed} {
    error "flat timing $mode $corner: negative slack"
}
