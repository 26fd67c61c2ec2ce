# One level's routed database at one corner, with its parasitics, for the
# hand-off views and checks

set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
foreach name {HANDOFF_DB HANDOFF_SPEF} {
    if {![file exists $::env($name)]} {
        error "handoff: $name $::env($name) is missing"
    }
}
set_thread_count $::env(FLOW_THREADS)

# Cell views, LVT first so that ps and fF are the session's units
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

# Macros: the memories inside a lane, or the lane inside the engine
if {$level eq "lane"} {
    foreach memory {fakeram_256x64 fakeram7_256x32} {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
} else {
    if {![file exists $::env(HANDOFF_LANE_LIB)]} {
        error "handoff: lane Liberty $::env(HANDOFF_LANE_LIB) is missing"
    }
    read_liberty $::env(HANDOFF_LANE_LIB)
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
