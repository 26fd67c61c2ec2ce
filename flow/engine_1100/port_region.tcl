# The 1.1 GHz grade: the host port's boundary registers in a fence at the
# west end of the spine, beside their pins
#
# Run G2 (1.0 settings at 909 ps) missed setup only on the command,
# completion and freed-slot port, whose 550 ps outside the engine leave 329
# ps inside. Its worst paths ran from u_completion_merge.port_q[8], placed
# 303 um east of the cpl_data[8] pin, through four repeaters to the pin
# (-44.4 ps), and from the free_valid pin through six repeaters to the
# clock gate of the freed-slot skid buffer, 265 um east of the pin
# (-29.7 ps). The timing-driven placer had pulled both towards the spine's
# centre, where the logic that feeds them sits; their other paths run
# register to register with a whole cycle. So the registers and clock gates
# at the port are fenced at the west edge: every one that a host input
# reaches through logic alone, every register that drives a host output
# through logic alone, and the clock gates of those registers. The fence is
# built once, at placement, from the placed pins, and the database keeps it
# for the later stages.

set port_region_name host_port
set port_region_inputs {cmd_valid cmd_tag* cmd_lane* cpl_ready free_valid free_data*}
set port_region_outputs {cmd_ready cpl_valid cpl_data* free_ready}
# Depth of the fence from the core's west edge, and its reach beyond the
# pins' span on either side
set port_region_depth 30.0
set port_region_reach 8.0
# More members than this would mean that a cone ran past the port's logic
set port_region_limit 400

proc port_region_sequential {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc port_region_is {bterm patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
            return 1
        }
    }
    return 0
}

# Registers and clock gates that a net reaches through logic alone, forwards
# to their inputs or backwards to their outputs
proc port_region_cone {net direction members_var seen_var} {
    upvar 1 $members_var members $seen_var seen
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set io [$iterm getIoType]
            if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "backward" && $io ne "OUTPUT")} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[port_region_sequential $inst]} {
                dict set members $name $inst
                continue
            }
            foreach next [$inst getITerms] {
                set next_io [$next getIoType]
                if {($direction eq "forward" && $next_io eq "OUTPUT") || ($direction eq "backward" && $next_io eq "INPUT")} {
                    if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
}

proc port_region_build {} {
    set block [ord::get_db_block]
    if {[$block findRegion $::port_region_name] ne "NULL"} {
        return
    }
    # The pins' span; before the floorplan has placed them there is nothing
    # to build
    set low {}
    set high {}
    foreach bterm [$block getBTerms] {
        if {![port_region_is $bterm [concat $::port_region_inputs $::port_region_outputs]]} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            return
        }
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$low eq "" || $y < $low} { set low $y }
        if {$high eq "" || $y > $high} { set high $y }
    }
    if {$low eq ""} {
        error "port region: no pin of the host port found"
    }

    # Members: the cones of the port's pins, and each clock gate that clocks
    # a register among them
    set members {}
    set seen {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getNet] eq "NULL"} {
            continue
        }
        if {[port_region_is $bterm $::port_region_inputs]} {
            port_region_cone [$bterm getNet] forward members seen
        } elseif {[port_region_is $bterm $::port_region_outputs]} {
            port_region_cone [$bterm getNet] backward members seen
        }
    }
    set registers 0
    dict for {name inst} $members {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    set gates [expr {[dict size $members] - $registers}]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $members [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $members [[$iterm getInst] getName]]} {
                dict set members [$inst getName] $inst
                incr gates
                break
            }
        }
    }
    if {$registers == 0 || $gates == 0 || [dict size $members] > $::port_region_limit} {
        error "port region: $registers registers and $gates clock gates found"
    }

    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set x1 [expr {$x0 + round($::port_region_depth * $dbu)}]
    set y0 [expr {$low - round($::port_region_reach * $dbu)}]
    set y1 [expr {$high + round($::port_region_reach * $dbu)}]
    set region [odb::dbRegion_create $block $::port_region_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $::port_region_name]
    dict for {name inst} $members {
        $group addInst $inst
    }
    puts [format "port region: %d registers and %d clock gates fenced in %.2f %.2f %.2f %.2f um" \
        $registers $gates [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

port_region_build
