# Engine scan chains, stitched by location after the first placement

set block [ord::get_db_block]

# The chain's flops in order, each QN into the next SI, from net first; the
# net that the last QN drives is returned
proc scan_walk {first insts} {
    set previous $first
    foreach inst $insts {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [output_net $inst QN]
    }
    return $previous
}

# The last flop of a chain moved ahead of the synchronizer first stages that end it
proc end_off_synchronizer {insts chain} {
    set last [expr {[llength $insts] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        if {![string match $::synchronizer_pattern [[lindex $insts $k] getName]]} {
            break
        }
    }
    if {$k < 0} {
        error "scan: chain $chain holds only synchronizer flops"
    }
    set tail [lindex $insts $k]
    return [concat [lreplace $insts $k $k] [list $tail]]
}

# A scan output port driven from net through a buffer: the port's own buffer
# is reused, a tie cell or lane pin left there by the RTL is cut away
proc drive_scan_out {chain net} {
    set block [ord::get_db_block]
    set port_net [port_net "$::scan_out_port\[$chain\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        return
    }
    if {$driver ne ""} {
        $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    $buffer setPlacementStatus PLACED
}

# Scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
        continue
    }
    if {[string match SDFL* $master_name]} {
        error "scan: [$inst getName] is clocked on the falling edge, which these chains have no lockup latch for"
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Lane chain length, from the scan flops of the lane's own placed netlist
set lane_flops [regexp -all -line {^\s*SDF\w+\s} [read [open $::env(LANE_NETLIST)]]]
if {$lane_flops == 0} {
    error "scan: no scan flops in $::env(LANE_NETLIST)"
}
set lane_length [expr {($lane_flops + $lane_chains - 1) / $lane_chains}]

# clk chains
#
# Chain 4L + k runs from its scan input at the west end out along the spine to
# lane L, through that lane's chain k, and back to its scan output, taking
# spine flops on both legs.
set core_chains [dict get $scan_chains clk]
set reach {}
set lane_insts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set lane [$block findInst "u_lane[expr {$chain / $lane_chains}]"]
    if {$lane eq "NULL"} {
        error "scan: no lane for chain $chain"
    }
    set pin [$lane findITerm "$scan_in_port\[[expr {$chain % $lane_chains}]\]"]
    set box [$pin getBBox]
    lappend reach [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend lane_insts $lane
    dict set members $chain {}
    dict set last_y $chain [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are dealt from east to west, each to the chain with the fewest flops
# so far, where one flop counts as 5 um of vertical jump from the chain's last
# flop or 10 um past its lane's scan pins. Chains so stay balanced, keep to a
# band of the spine and mostly end at their own lane.
set dbu [$block getDbUnitsPerMicron]
set jump_weight [expr {1.0 / (5.0 * $dbu)}]
set past_weight [expr {1.0 / (10.0 * $dbu)}]
foreach flop [lsort -integer -decreasing -index 0 [dict get $flops clk]] {
    lassign $flop x y inst
    set best ""
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set past [expr {max(0, $x - [lindex $reach $chain])}]
        set cost [expr {[llength [dict get $members $chain]] + abs($y - [dict get $last_y $chain]) * $jump_weight + $past * $past_weight}]
        if {$best eq "" || $cost < $best_cost} {
            set best $chain
            set best_cost $cost
        }
    }
    dict lappend members $best $flop
    dict set last_y $best $y
}

# Each chain's flops alternate between the outward leg, west to east, and
# the return leg, east to west
set report {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set dealt [dict get $members $chain]
    set outward {}
    set back {}
    foreach {one other} $dealt {
        lappend outward $one
        if {$other ne ""} {
            lappend back $other
        }
    }
    set outward [lmap flop [lsort -integer -increasing -index 0 $outward] {lindex $flop 2}]
    set back [lmap flop [lsort -integer -decreasing -index 0 $back] {lindex $flop 2}]
    if {[llength $back]} {
        set back [end_off_synchronizer $back $chain]
    }

    set lane [lindex $lane_insts $chain]
    set lane_in [$lane findITerm "$scan_in_port\[[expr {$chain % $lane_chains}]\]"]
    set lane_out [$lane findITerm "$scan_out_port\[[expr {$chain % $lane_chains}]\]"]

    set into_lane [scan_walk [port_net "$scan_in_port\[$chain\]"] $outward]
    $lane_in disconnect
    $lane_in connect $into_lane

    set from_lane [odb::dbNet_create $block "scan_lane_out_$chain"]
    $lane_out disconnect
    $lane_out connect $from_lane
    drive_scan_out $chain [scan_walk $from_lane $back]

    dict set lengths $chain [expr {[llength $outward] + $lane_length + [llength $back]}]
    lappend report "chain $chain: [llength $outward] + lane $lane_length + [llength $back]"
}

# pclk chain: rows of the west end walked up in bands, each band in the other
# direction from the last
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
foreach flop [lsort -integer -index 1 [dict get $flops pclk]] {
    lassign $flop x y inst
    dict lappend ordered [expr {$y / $band}] [list $x $inst]
}
set insts {}
foreach key [lsort -integer [dict keys $ordered]] {
    set direction [expr {$key % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 0 [dict get $ordered $key]] {
        lappend insts [lindex $flop 1]
    }
}
set insts [end_off_synchronizer $insts $core_chains]
drive_scan_out $core_chains [scan_walk [port_net "$scan_in_port\[$core_chains\]"] $insts]
dict set lengths $core_chains [llength $insts]
lappend report "chain $core_chains: [llength $insts] on pclk"

remove_unloaded_ties
puts "scan: [join $report {; }]"

# Over-long chains are still stitched, so that the layout goes on; the
# placement check fails them from this report.
set file [open $results/reports/scan_chains.txt w]
dict for {chain length} $lengths {
    puts $file "$chain $length"
    if {$length > $scan_chain_limit} {
        puts "scan: chain $chain holds $length flops, over the limit of $scan_chain_limit"
    }
}
close $file
