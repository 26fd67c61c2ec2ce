# Standard-cell power of the engine, lanes included, in the workload's idle
# window against its busy one, from the activity of the final netlists

source scripts/engine_flat_read.tcl

set vcd $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set picoseconds 1000

# Power of the standard cells alone: the groups less the memories' group
proc cell_power {name from_ns to_ns} {
    read_vcd -scope $::scope -begin_time [expr {round($from_ns * $::picoseconds)}] \
        -end_time [expr {round($to_ns * $::picoseconds)}] -nets $::vcd
    set report $::env(POWER_REPORT)_$name.txt
    report_power -digits 6 > $report
    set file [open $report]
    set text [read $file]
    close $file
    set total 0.0
    set macros 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
            set [expr {$group eq "Total" ? "total" : "macros"}] $power
        }
    }
    if {$total <= 0} {
        error "power: no total in $report"
    }
    set cells [expr {$total - $macros}]
    puts [format "power %s window %.0f to %.0f ns: %.3f mW standard cells, %.3f mW memories" \
        $name $from_ns $to_ns [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
    return $cells
}

set busy [cell_power busy $::env(BUSY_START_NS) $::env(BUSY_END_NS)]
set idle [cell_power idle $::env(IDLE_START_NS) $::env(IDLE_END_NS)]
set share [expr {100.0 * $idle / $busy}]
puts [format "FIGURE engine_idle_power_pct %.1f" $share]
set limit $::env(IDLE_LIMIT_PCT)
puts [format "power: idle %.1f%% of full load against %s%%  %s" $share $limit \
    [expr {$share > $limit ? "FAIL" : "pass"}]]
if {$share > $limit} {
    error "power: idle share over the limit"
}
