# Technology, libraries and block settings, read at the start of every stage

set block_name $::env(BLOCK)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results/reports

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

source flow/$block_name/setup.tcl

set_thread_count $::env(FLOW_THREADS)

# Technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# Timing views, slow corner first. Cell libraries come before the macros,
# so that ps and fF are the session's units.
set kit_corners {slow SS typical TT fast FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [dict get $kit_corners $corner]
    foreach flavour $cell_flavours {
        dict for {group date} $library_dates {
            set name asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$date.lib
            if {[file exists $platform/lib/NLDM/$name.gz]} {
                set name $name.gz
            }
            read_liberty -corner $corner $platform/lib/NLDM/$name
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

run_hook after_libraries
