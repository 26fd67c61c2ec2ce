# Floorplan and scan targets of a placed block (PLACED_DEF): its placed DEF
# with CHECK_STAGE=placed, the default, or its final DEF with CHECK_STAGE=final

source flow/setup.tcl
source scripts/check_paths.tcl
set stage [check_stage]
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "check_placed: FAIL $text"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set die [$block getDieArea]

# Outline and utilization

set aspect [expr {double($core_width) / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.02 * $aspect_ratio} {
    fail "core aspect [format %.3f $aspect] is not $aspect_ratio"
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {($core_height / $site_height) % 2 != 0} {
    fail "core holds an odd number of rows"
}

# Fill counts in no stage, as in the sign-off figure
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
}
set utilization [expr {$cell_area / (double($core_width) * $core_height)}]
# Final: routing has grown into the margin, and the lane's utilization check holds the routed area
if {$stage eq "placed" && $utilization > $target_utilization} {
    fail "utilization [format %.1f%% [expr {100 * $utilization}]] is over the [expr {100 * $target_utilization}]% that routing grows into"
}

# Buffer macros: one row flush with the north and west core edges, each pair
# mirrored to face across its pin channel, pairs back to back

set row {}
set free_list {}
foreach inst $macros {
    set name [[$inst getMaster] getName]
    if {$name eq $buffer_macro} {
        lappend row $inst
    } elseif {$name eq $free_list_macro} {
        lappend free_list $inst
    } else {
        fail "unexpected macro [$inst getName] ($name)"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
set channel [expr {round($pin_channel * $dbu)}]
set channels {}
set x [$core xMin]
set index 0
foreach inst $row {
    set box [$inst getBBox]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        fail "buffer macro [$inst getName] is [$inst getOrient], not $want"
    }
    if {[$box yMax] != [$core yMax]} {
        fail "buffer macro [$inst getName] is not flush with the north edge"
    }
    if {[$box xMin] != $x} {
        fail "buffer macro [$inst getName] at x [microns [$box xMin]], not [microns $x]"
    }
    if {$index % 2} {
        set west [lindex $row [expr {$index - 1}]]
        set net_west [[$west findITerm {addr_in[0]}] getNet]
        set net_east [[$inst findITerm {addr_in[0]}] getNet]
        if {$net_west ne $net_east} {
            fail "[$west getName] and [$inst getName] face each other but hold different addresses"
        }
        set x [$box xMax]
    } else {
        lappend channels [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
        set x [expr {[$box xMax] + $channel}]
    }
    incr index
}
if {[llength $row] % 2} {
    fail "[llength $row] buffer macros do not form pairs"
}
set row_bottom [expr {[llength $row] ? [[[lindex $row 0] getBBox] yMin] : [$core yMax]}]

if {[llength $free_list] != 1} {
    fail "expected one $free_list_macro, found [llength $free_list]"
} else {
    set inst [lindex $free_list 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "free-list macro is [$inst getOrient], its pins do not face west"
    }
    if {[$box xMax] != [$core xMax]} {
        fail "free-list macro is not flush with the east edge"
    }
    if {[$box yMax] > $row_bottom - round($macro_halo * $dbu)} {
        fail "free-list macro reaches into the macro row"
    }
}

# Keep-outs: each pin channel is under a hard placement blockage and holds no
# cell and no row

foreach box $channels {
    lassign $box x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area xMax] >= $x2 && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "pin channel at x [microns $x1] has no hard placement blockage"
    }
    foreach inst $cells {
        if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
            fail "[$inst getName] stands in the pin channel at x [microns $x1]"
        }
    }
    foreach placement_row [$block getRows] {
        if {[overlaps [$placement_row getBBox] $x1 $y1 $x2 $y2]} {
            fail "row [$placement_row getName] runs into the pin channel at x [microns $x1]"
        }
    }
}

# Pins: all on the south edge, on the pin layers, in data-flow order

set die_width [expr {[$die xMax] - [$die xMin]}]
set spans {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} {
                fail "pin $name is on $layer"
            }
            if {[$shape yMin] != [$die yMin]} {
                fail "pin $name is not on the south edge"
            }
            set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
    }
    foreach {group pattern} {line line_* write wr_* write cpl_* free free_*} {
        if {[string match $pattern $name]} {
            dict lappend spans $group $centre
        }
    }
    if {$name eq "clk" && abs($centre - $die_width / 2) > $dbu} {
        fail "clk is [microns [expr {abs($centre - $die_width / 2)}]] um off the centre of the edge"
    }
}
foreach {west east} {line write write free} {
    if {[dict exists $spans $west] && [dict exists $spans $east]
        && [tcl::mathfunc::max {*}[dict get $spans $west]] > [tcl::mathfunc::min {*}[dict get $spans $east]]} {
        fail "$west pins reach east of the first $east pin"
    }
}

# Supply pins on the strap layer, and no wire above the top signal layer

set top_layer [lindex [split $signal_layers -] end]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                fail "supply wire of [$net getName] on [$layer getName], above $top_layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ni $supply_pin_layers} {
                    fail "supply pin [$bterm getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}
if {$top_layer ne "M6" || [lindex [split $clock_layers -] end] ne "M6"} {
    fail "the flow routes signals up to $top_layer and clocks up to [lindex [split $clock_layers -] end], not M6"
}

# Scan chains: traced from each scan input through buffers and inverters

proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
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

set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set flops [$inst getName] 0
    } elseif {[regexp {^(DFF|ASYNC)} $master]} {
        fail "[$inst getName] ($master) is not a scan flop"
    }
}

# Each flop's clock is traced through the clock tree's buffers, inverters
# and gates, and must be its chain's clock, uninverted
set chain_clocks [chain_clocks]
set chain_count [llength $chain_clocks]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no scan input $scan_in_port\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    while {$ended eq ""} {
        set next [loads_through_buffers $net]
        if {[llength $next] != 1} {
            fail "chain $chain branches or stops after [expr {$last eq "" ? "its input" : [$last getName]}]: [llength $next] scan loads"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        if {[dict get $flops [$target getName]]} {
            fail "chain $chain loops back at [$target getName]"
            break
        }
        dict set flops [$target getName] 1
        lassign [clock_root [$target findITerm CLK]] clock inverters where
        if {$clock eq ""} {
            fail "chain $chain: [$target getName] has no clock, its clock path stops where $where"
        } elseif {$inverters % 2} {
            fail "chain $chain: [$target getName] takes $clock through $inverters inverters"
        }
        dict set clocks $clock 1
        set last $target
        incr length
        set net [[$target findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "$scan_out_port\[$chain\]"} {
        fail "chain $chain ends on $ended"
    }
    if {$length > $scan_chain_limit} {
        fail "chain $chain holds $length flops, over $scan_chain_limit"
    }
    if {$length == 0} {
        fail "chain $chain holds no flop"
    } elseif {[dict keys $clocks] ne [list [lindex $chain_clocks $chain]]} {
        fail "chain $chain is on clocks [dict keys $clocks], not [lindex $chain_clocks $chain]"
    }
    if {$last ne "" && [string match $synchronizer_pattern [$last getName]]} {
        fail "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}

# scan_en reaches every scan flop and clock gate through a buffer tree

set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_loads [llength [$enable_net getITerms]]
if {$enable_loads > 64} {
    fail "$scan_enable drives $enable_loads pins straight, with no buffer tree"
}
set reached {}
set queue [list $enable_net 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind [is_repeater [$inst getMaster]]
        if {$kind ne ""} {
            set parity [expr {$inverted ^ ($kind eq "inverter")}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet] $parity
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inverted} {
                fail "[$inst getName] takes $scan_enable inverted"
            }
            dict set reached [$inst getName] 1
        }
    }
}
foreach inst $cells {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $reached [$inst getName]]} {
        fail "[$inst getName] takes no $scan_enable on SE"
    }
}

puts [format "check_placed: %s DEF, core %s x %s um, utilization %.1f%%, %d macros, %d pin channels, scan chains %s" \
    $stage [microns $core_width] [microns $core_height] [expr {100 * $utilization}] [llength $macros] \
    [llength $channels] [join $lengths {, }]]
if {[llength $failures]} {
    error "check_placed: [llength $failures] targets missed"
}
puts "check_placed: every target met"
