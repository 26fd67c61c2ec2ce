# Lane abstract: its LEF, and its Liberty at each corner of the session

read_lef $lane_lef
foreach corner $corners {
    if {![dict exists $lane_libs $corner]} {
        error "lane views: no $lane_master Liberty for the $corner corner"
    }
    read_liberty -corner $corner [dict get $lane_libs $corner]
}
