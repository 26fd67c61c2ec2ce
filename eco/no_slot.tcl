# Release 1.1 ECO on the 1.0 top's finished layout: the patched top's new
# registers and changed cones, placed beside the logic that they join with
# every other cell locked, then routed incrementally. The edits come from
# eco/cones.py.

source flow/setup.tcl
source flow/engine/lane_views.tcl
source flow/engine/report.tcl
source flow/scan.tcl
source eco/fixed_wires.tcl

read_db $::env(ECO_START)
set ::flow_scan_free 1
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source flow/engine/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook after_constraints
run_engine_hook after_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Edits
#
# Nets that gain or lose a pin are routed again; nets that lose their loads
# are swept with the cells that drove only them.
set eco_touched {}
set eco_released {}
set eco_new_insts {}
set eco_anchor {}
set eco_ports {}

proc eco_touch {net} {
    if {[lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
    return $net
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return [eco_touch $net]
}

proc eco_pin_net {name pin} {
    return [eco_touch [output_net [eco_inst $name] $pin]]
}

# An input port's net, or the net behind its buffer where the port meets one.
# A port that 1.0 left unread gets a buffer of its own below.
proc eco_port_net {name} {
    set net [port_net $name]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [eco_touch [[$inst findITerm Y] getNet]]
        }
    }
    if {[llength $loads] == 0} {
        lappend ::eco_ports $name
    }
    return [eco_touch $net]
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::eco_new_insts $inst
    return $inst
}

proc eco_connect {name pin net} {
    [[eco_inst $name] findITerm $pin] connect $net
}

# A new register becomes a scan flop at once, on the clock leaf of a
# register of the same clock. Its scan enable and chain are set by
# eco_stitch once every new register exists.
set eco_flops {}

proc eco_flop {name synth_master sibling_name data output} {
    set twin [scan_twin [[ord::get_db] findMaster $synth_master]]
    if {$twin eq "NULL"} {
        error "eco: $synth_master has no scan twin"
    }
    # Bus brackets are escaped in the names that the netlist reader gave the
    # 1.0 registers, and the new ones must match them in the DEF
    set inst [odb::dbInst_create [ord::get_db_block] $twin [string map [list {[} {\[} {]} {\]}] $name]]
    lappend ::eco_new_insts $inst
    set sibling [eco_inst $sibling_name]
    dict set ::eco_anchor [$inst getName] $sibling
    lappend ::eco_flops [list $inst $sibling]
    [$inst findITerm D] connect $data
    [$inst findITerm QN] connect $output
    [$inst findITerm CLK] connect [eco_touch [[$sibling findITerm CLK] getNet]]
}

# The new registers of one bus form one segment, in bit order, that enters
# the chain just ahead of the register beside the lowest bit, with that
# register's scan enable: one chain net and one enable net of the start
# change for each bus rather than one for each bit. The segment shares a
# clock, so no chain changes clock and none gains a new end.
proc eco_stitch {} {
    set groups [dict create]
    foreach entry $::eco_flops {
        lassign $entry inst sibling
        set name [$inst getName]
        if {[regexp {^(.*)\\\[([0-9]+)\\\](.*)$} $name -> head index tail]} {
            dict lappend groups "$head\[\]$tail" [list $index $inst $sibling]
        } else {
            dict lappend groups $name [list 0 $inst $sibling]
        }
    }
    dict for {key members} $groups {
        set members [lsort -integer -index 0 $members]
        set first [lindex $members 0 2]
        set enable [eco_touch [[$first findITerm SE] getNet]]
        set scan_pin [$first findITerm SI]
        set previous [eco_touch [$scan_pin getNet]]
        $scan_pin disconnect
        foreach member $members {
            set inst [lindex $member 1]
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $scan_pin connect $previous
        puts "eco: scan segment of [llength $members] new registers ahead of [$first getName]"
    }
}

proc eco_reconnect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    lappend ::eco_released [eco_touch [$iterm getNet]]
    $iterm disconnect
    $iterm connect $net
}

proc eco_reconnect_port {name net} {
    error "eco: output port $name would change, which this release does not allow"
}

# Cells whose outputs no longer reach a load, back from the released nets
proc eco_sweep {} {
    set removed {}
    set destroyed {}
    set work $::eco_released
    while {[llength $work] > 0} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $destroyed $net]} {
            continue
        }
        set driver ""
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set loaded 1
            }
        }
        if {$loaded || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {$driver ne ""} {
            set master [$driver getMaster]
            if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend work [$iterm getNet]
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
        }
        set index [lsearch -exact $::eco_touched $net]
        if {$index >= 0} {
            set ::eco_touched [lreplace $::eco_touched $index $index]
        }
        dict set destroyed $net 1
        odb::dbNet_destroy $net
    }
    return $removed
}

remove_fillers
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
global_route -start_incremental

source $::env(ECO_EDITS)
eco_stitch
set removed [eco_sweep]
puts "eco: [llength $eco_new_insts] cells added, [llength $removed] cells removed: [join $removed { }]"

# Ports that 1.0 left unread get a buffer, as every port of the 1.0 layout
# meets a buffer, an inverter or a register
set port_buffer BUFx4_ASAP7_75t_L
foreach name [lsort -unique $eco_ports] {
    set net [[$block findBTerm $name] getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|DFF|SDF|DHL|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        puts "eco: port $name meets new logic, buffered"
        lappend eco_new_insts [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name eco_port_buffer -net_name eco_port_net]
    }
}

# Placement beside the logic that each new cell joins: a register at the
# register whose clock and chain it shares, a gate at the mean of the cells
# that its output drives, found over a few passes back from the registers,
# since new gates feed each other. The late inputs of the new cones are
# ports that reach the spine through chains of repeaters, and each input
# then takes the repeater nearest to that place; an input from a register
# far off has the cycle to cross the distance. A gate at the mean of its
# drivers too sat tens of microns off its loads, on the far side of the
# early inputs, and the port paths missed.
proc eco_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} {
                lappend loads [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

proc eco_targets {target} {
    foreach inst $::eco_new_insts {
        set name [$inst getName]
        if {[dict exists $::eco_anchor $name] && ![dict exists $target $name]} {
            dict set target $name [[dict get $::eco_anchor $name] getLocation]
        }
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $::eco_new_insts {
            set name [$inst getName]
            if {[dict exists $::eco_anchor $name]} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach end [eco_loads $inst] {
                if {[string match *dbBTerm* $end]} {
                    set box [$end getBBox]
                    set x [$box xMin]
                    set y [$box yMin]
                } elseif {[dict exists $target [$end getName]]} {
                    lassign [dict get $target [$end getName]] x y
                } elseif {[$end isPlaced]} {
                    lassign [$end getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count > 0} {
                dict set target $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
            }
        }
    }
    return $target
}

# A leaf of the 1.0 layout often reaches the spine through a chain of
# repeaters (a port's input drives one 300 um across). A new gate takes
# the signal from the repeater of the same polarity nearest to its loads,
# as the 1.0 logic beside it does, rather than from the chain's start.
proc eco_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

proc eco_repeater_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "A"} {
        return ""
    }
    return [list [[$inst findITerm Y] getNet] [string match INV* $master]]
}

proc eco_retap {target start_nets} {
    set moved 0
    foreach inst $::eco_new_insts {
        if {[string match eco_port_buffer* [$inst getName]]} {
            continue
        }
        lassign [dict get $target [$inst getName]] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $start_nets [$net getName]]
                || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE CLK}} {
                continue
            }
            # Up to the start of the chain, then every net of its repeaters
            set root $net
            set parity 0
            for {set depth 0} {$depth < 32} {incr depth} {
                set up ""
                foreach other [$root getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                        if {[regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
                            set up [[$driver findITerm A] getNet]
                            set parity [expr {$parity ^ [string match INV* [[$driver getMaster] getName]]}]
                        }
                    }
                }
                if {$up eq "" || $up eq "NULL"} {
                    break
                }
                set root $up
            }
            set best $net
            set best_distance ""
            set work [list [list $root 0]]
            while {[llength $work] > 0} {
                lassign [lindex $work 0] candidate candidate_parity
                set work [lrange $work 1 end]
                if {$candidate_parity == $parity} {
                    set place [eco_driver_location $candidate]
                    if {$place ne ""} {
                        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                        }
                    }
                }
                foreach other [$candidate getITerms] {
                    set next [eco_repeater_output $other]
                    if {$next ne "" && [lindex $next 0] ne "NULL"} {
                        lappend work [list [lindex $next 0] [expr {$candidate_parity ^ [lindex $next 1]}]]
                    }
                }
            }
            if {$best ne $net} {
                $iterm disconnect
                $iterm connect $best
                eco_touch $best
                incr moved
            }
        }
    }
    return $moved
}

set target [eco_targets {}]
puts "eco: [eco_retap $target $start_nets] inputs of new cells take a nearer repeater of their signal"
foreach inst $eco_new_insts {
    set name [$inst getName]
    if {![dict exists $target $name]} {
        error "eco: no place found for $name"
    }
    $inst setLocation {*}[dict get $target $name]
    $inst setPlacementStatus PLACED
}

# Only the new cells move: every cell of the start with its master unchanged
# is locked while the rows are legalized
proc eco_legalize {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

eco_legalize $start_masters
set moved 0
foreach inst $eco_new_insts {
    lassign [dict get $target [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: new cells legalized at most %.2f um from their targets" [expr {$moved / 1000.0}]]

# Incremental route of every net that gained or lost a pin
set rerouted 0
foreach net $eco_touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: [llength $eco_touched] nets touched, $rerouted of them unrouted to be routed again"
global_route -end_incremental

# The router keeps every wire that the ECO left alone and that passes more
# than half a micron from a new cell, and routes the other nets around them
set eco_pin_margin 500
puts "eco: [eco_fix_wires $start_nets $start_masters $eco_touched FIXED] wires of the start held fixed while routing"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# Timing on the new wiring; a repair round runs only for what it finds
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
foreach corner $corners {
    read_spef -corner $corner $results/eco.spef
}
report_corner_slacks "after the ECO route"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew or load misses" $worst_setup $worst_hold $violators]
# The repairs may change only the new cells and the nets that the ECO
# touched: every other cell and net of the start is left as it is
proc eco_hold_start {start_masters start_nets touched value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_masters [$inst getName]]} {
            $inst setDoNotTouch $value
        }
    }
    set free {}
    foreach net $touched {
        dict set free [$net getName] 1
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $start_nets $name] && ![dict exists $free $name]} {
            $net setDoNotTouch $value
        }
    }
}

if {$worst_setup < $setup_margin || $worst_hold < 0 || $violators > 0} {
    puts "eco: repair round"
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    eco_hold_start $start_masters $start_nets $eco_touched 1
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    if {[sta::worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[sta::worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    eco_hold_start $start_masters $start_nets $eco_touched 0
    eco_legalize $masters
    global_route -end_incremental
    # The repair's new cells join the cells whose pins the router must reach
    eco_fix_wires $start_nets $start_masters $eco_touched ROUTED
    puts "eco: [eco_fix_wires $start_nets $start_masters $eco_touched FIXED] wires of the start held fixed while routing"
    detailed_route -output_drc $results/reports/eco_repair_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco.spef
    foreach corner $corners {
        read_spef -corner $corner $results/eco.spef
    }
    report_corner_slacks "after the repair round"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
puts "eco: [eco_fix_wires $start_nets $start_masters $eco_touched ROUTED] wires of the start routed again as before"
report_checks -path_delay max -group_path_count 5 -digits 1 > $results/reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/reports/eco_hold_paths.txt

filler_placement $fill_cells
global_connect
check_placement -verbose
run_hook after_eco

write_db $results/7_eco.odb
write_def $results/7_eco.def
