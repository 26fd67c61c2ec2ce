# Worst setup and hold slack at each corner of the session, for the stage logs
proc report_corner_slacks {stage} {
    foreach corner $::corners {
        set line "$stage: corner $corner"
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format "  %s %.1f ps" $check $worst]
        }
        puts $line
    }
    report_tns -digits 1
    report_tns -min -digits 1
}
