# Wire type of a routed net: ROUTED wires may be ripped up and routed again
# by the detailed router, FIXED ones are kept as they are and routed around.
# The ECO marks the wires of the start's nets that it leaves alone, and that
# pass no new cell, as FIXED while it routes, and marks them ROUTED again
# after, so that the router changes only the nets that gained or lost a pin,
# the new ones and those beside the new cells.
#
# A wire is read op by op and written again with the same ops, points, vias,
# patches, pins and non-default rules, and the new type on each path.
# Junctions refer to the point or via that they leave from by its place in
# the wire, which the writer gives back as it adds each one.

proc eco_set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 {
                lappend ops [list path [$decoder getLayer] NULL]
            }
            1 {
                lappend ops [list junction [$decoder getJunctionValue] NULL]
            }
            2 {
                lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] NULL]
            }
            3 {
                lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] NULL]
            }
            4 {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint] [$decoder getProperty]]
            }
            5 {
                lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext] [$decoder getProperty]]
            }
            6 {
                lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
            }
            7 {
                lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            }
            8 {
                lappend ops [list rect {*}[$decoder getRect]]
            }
            9 {
                lappend ops [list iterm [$decoder getITerm]]
            }
            10 {
                lappend ops [list bterm [$decoder getBTerm]]
            }
            11 {
                # A path's non-default rule follows the path's own op
                set last [lindex $ops end]
                if {[lindex $last 0] ni {path junction short vwire}} {
                    error "eco: wire of [$net getName] has a rule that follows no path"
                }
                lset ops end end [$decoder getRule]
            }
            12 {
                break
            }
            default {
                error "eco: wire of [$net getName] has op $op, which this reader does not take"
            }
        }
    }
    $decoder -delete

    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach entry $ops {
        set kind [lindex $entry 0]
        switch -- $kind {
            path {
                lassign $entry - layer rule
                if {$rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            junction {
                lassign $entry - junction rule
                if {![dict exists $ids $junction]} {
                    error "eco: wire of [$net getName] leaves from $junction, which it has not placed"
                }
                if {$rule eq "NULL"} {
                    $encoder newPath [dict get $ids $junction] $type
                } else {
                    $encoder newPath [dict get $ids $junction] $type $rule
                }
            }
            short - vwire {
                lassign $entry - junction layer rule
                if {![dict exists $ids $junction]} {
                    error "eco: wire of [$net getName] leaves from $junction, which it has not placed"
                }
                set command [expr {$kind eq "short" ? "newPathShort" : "newPathVirtualWire"}]
                if {$rule eq "NULL"} {
                    $encoder $command [dict get $ids $junction] $layer $type
                } else {
                    $encoder $command [dict get $ids $junction] $layer $type $rule
                }
            }
            point {
                lassign $entry - id x y property
                # With a third number the writer would take an extension
                if {$property != 0} {
                    error "eco: wire of [$net getName] has a point property, which this writer does not keep"
                }
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $entry - id x y ext property
                dict set ids $id [$encoder addPoint $x $y $ext $property]
            }
            via {
                lassign $entry - id via
                dict set ids $id [$encoder addVia $via]
            }
            tech_via {
                lassign $entry - id via
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                lassign $entry - x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
            }
            iterm {
                $encoder addITerm [lindex $entry 1]
            }
            bterm {
                $encoder addBTerm [lindex $entry 1]
            }
        }
    }
    $encoder end
    $encoder -delete
    return 1
}

# Nets whose wires on the lower layers (vias included) pass within the
# margin of one of the given cells: the router must reach those cells' pins
# between them, so they are left free to move.
proc eco_nets_near {insts margin} {
    set step 2000
    set grid [dict create]
    set boxes {}
    set low_x ""
    foreach inst $insts {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        set index [llength $boxes]
        lappend boxes [list $x1 $y1 $x2 $y2]
        for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step} {incr bx} {
            for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step} {incr by} {
                dict lappend grid $bx,$by $index
            }
        }
        if {$low_x eq ""} {
            lassign [list $x1 $y1 $x2 $y2] low_x low_y high_x high_y
        } else {
            set low_x [expr {min($low_x, $x1)}]
            set low_y [expr {min($low_y, $y1)}]
            set high_x [expr {max($high_x, $x2)}]
            set high_y [expr {max($high_y, $y2)}]
        }
    }
    set near [dict create]
    if {$low_x eq ""} {
        return $near
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} {
            continue
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [[$shape getTechLayer] getName] ni {M1 M2 M3}} {
                continue
            }
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set hit 0
            for {set bx [expr {$x1 / $step}]} {$bx <= $x2 / $step && !$hit} {incr bx} {
                for {set by [expr {$y1 / $step}]} {$by <= $y2 / $step && !$hit} {incr by} {
                    if {![dict exists $grid $bx,$by]} {
                        continue
                    }
                    foreach index [dict get $grid $bx,$by] {
                        lassign [lindex $boxes $index] cx1 cy1 cx2 cy2
                        if {$x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1} {
                            set hit 1
                            break
                        }
                    }
                }
            }
            if {$hit} {
                dict set near [$net getName] 1
                break
            }
        }
    }
    $shapes -delete
    $shape -delete
    return $near
}

# The wires of every net of the start that the ECO did not touch and that
# passes no new cell, set to the given type; the count of wires set
proc eco_fix_wires {start_nets start_masters touched type} {
    set skip [dict create]
    foreach net $touched {
        dict set skip [$net getName] 1
    }
    if {$type eq "FIXED"} {
        set new_insts {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![dict exists $start_masters [$inst getName]]} {
                lappend new_insts $inst
            }
        }
        set skip [dict merge $skip [eco_nets_near $new_insts $::eco_pin_margin]]
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict exists $skip $name] || [$net isSpecial]} {
            continue
        }
        incr count [eco_set_wire_type $net $type]
    }
    return $count
}
