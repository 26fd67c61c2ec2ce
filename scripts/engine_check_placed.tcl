# Holds the placed engine and its flow settings to the floorplan and scan
# targets. Reads PLACED_DEF, its placed DEF or its final DEF alike, and
# LANE_NETLIST; fails with a list of what misses.

source flow/setup.tcl
source flow/engine/lane_views.tcl
source scripts/check_paths.tcl
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "engine_check_placed: FAIL $text"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Lanes: upper row R0, lower row MX, lane c above lane c + 4

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        regexp {([0-9]+)$} [$inst getName] -> index
        dict set lanes $index $inst
    }
}
if {[dict size $lanes] != 8} {
    fail "[dict size $lanes] lanes, not 8"
}
dict for {index inst} $lanes {
    set wanted [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], not $wanted"
    }
    if {$index < 4 && [dict exists $lanes [expr {$index + 4}]]} {
        set upper [$inst getBBox]
        set lower [[dict get $lanes [expr {$index + 4}]] getBBox]
        if {[$upper xMin] != [$lower xMin] || [$lower yMax] >= [$upper yMin]} {
            fail "lane $index does not stand above lane [expr {$index + 4}]"
        }
    }
}

# Channels between neighbouring lanes: a hard blockage over each, no cell in it

set spine_bottom [[[dict get $lanes 4] getBBox] yMax]
set spine_top [[[dict get $lanes 0] getBBox] yMin]
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set left [[[dict get $lanes $west] getBBox] xMax]
        set right [[[dict get $lanes $east] getBBox] xMin]
        set box [[dict get $lanes $west] getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {![$blockage isSoft] && [$area xMin] <= $left && [$area xMax] >= $right
                && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "no hard blockage over the channel between lanes $west and $east"
        }
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[[$inst getMaster] isBlock] || [$cell xMax] <= $left || [$cell xMin] >= $right
                || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
                continue
            }
            fail "[$inst getName] lies in the channel between lanes $west and $east"
            break
        }
    }
}

# Pins: intake, write stream and clk on the south edge on M7, the rest on
# the west edge within the spine

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[regexp {^(in_|wr_|clk$)} $name]} {
        if {[$box yMin] != [$die yMin] || $layer ne "M7"} {
            fail "$name is not on the south edge on M7"
        }
    } elseif {[$box xMin] != [$die xMin] || [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
        fail "$name is not on the west edge within the spine"
    }
}

# Layers: signals up to M7, the grid's top straps on M8 and M9

if {$signal_layers ne "M2-M7" || $clock_layers ne "M4-M7"} {
    fail "routing layers are $signal_layers for signals and $clock_layers for clocks"
}
foreach net {VDD VSS} {
    set strap_layers {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict set strap_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M7 M8 M9} {
        if {![dict exists $strap_layers $layer]} {
            fail "$net has no straps on $layer"
        }
    }
}

# Scan chains, traced from each scan input: one clock each, at most the
# limit, and no chain ending on a synchronizer's first stage

# Scan inputs and ports that a net reaches, through the buffers and
# inverters that port buffering, repair and hold fixing put in its way
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($master eq $::lane_master && [string match "$::scan_in_port*" $pin])} {
                lappend found [list pin $iterm]
            } elseif {[is_repeater [$inst getMaster]] ne ""} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set lane_flops [regexp -all -line {^\s*SDF\w+\s} [read [open $::env(LANE_NETLIST)]]]
set lane_length [expr {($lane_flops + $lane_chains - 1) / $lane_chains}]
# Each flop's and lane's clock is traced through the clock tree's buffers,
# inverters and gates, and must be its chain's clock, uninverted
proc chain_clock {chain pin} {
    lassign [clock_root $pin] clock inverters where
    set inst [[$pin getInst] getName]
    if {$clock eq ""} {
        fail "chain $chain: $inst has no clock, its clock path stops where $where"
    } elseif {$inverters % 2} {
        fail "chain $chain: $inst takes $clock through $inverters inverters"
    }
    return $clock
}

set chain_clocks [chain_clocks]
set chain_count [llength $chain_clocks]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out "$scan_out_port\[$chain\]"
    set length 0
    set clocks {}
    set last ""
    set ended 0
    for {set step 0} {$step < 2 * $scan_chain_limit + 10} {incr step} {
        set loads [scan_loads $net]
        set pins [lmap load $loads {if {[lindex $load 0] ne "pin"} continue; lindex $load 1}]
        set ports [lmap load $loads {if {[lindex $load 0] ne "port"} continue; lindex $load 1}]
        if {[llength $pins] > 1} {
            fail "chain $chain branches at [$net getName]"
            break
        }
        if {![llength $pins]} {
            set ended [expr {$out in $ports}]
            break
        }
        set next [lindex $pins 0]
        set inst [$next getInst]
        if {[[$inst getMaster] getName] eq $lane_master} {
            incr length $lane_length
            dict set clocks [chain_clock $chain [$inst findITerm clk]] 1
            set net [[$inst findITerm [string map [list $scan_in_port $scan_out_port] [[$next getMTerm] getName]]] getNet]
            set last ""
        } else {
            incr length
            dict set clocks [chain_clock $chain [$inst findITerm CLK]] 1
            set net [[$inst findITerm QN] getNet]
            set last $inst
        }
    }
    if {!$ended} {
        fail "chain $chain does not reach $out"
    }
    if {$length == 0} {
        fail "chain $chain holds no flop"
    } elseif {[dict keys $clocks] ne [list [lindex $chain_clocks $chain]]} {
        fail "chain $chain is on clocks [dict keys $clocks], not [lindex $chain_clocks $chain]"
    }
    if {$length > $scan_chain_limit} {
        fail "chain $chain holds $length flops, over $scan_chain_limit"
    }
    if {$last ne "" && [string match $synchronizer_pattern [$last getName]]} {
        fail "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
    lappend lengths $length
}

puts "engine_check_placed: die [microns [$die dx]] x [microns [$die dy]] um, spine [microns [expr {$spine_top - $spine_bottom}]] um, chains [lsort -integer -unique $lengths]"
if {[llength $failures]} {
    error "engine_check_placed: [llength $failures] targets missed"
}
puts "engine_check_placed: every target met"
