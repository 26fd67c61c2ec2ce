# Engine clock trees: an H-tree on clk from the spine to four column taps,
# trees under the clock gates and the taps' spine buffers, and a small tree
# on pclk

set block [ord::get_db_block]

# One cell of the H-tree or of a delay chain, placed by hand and kept as
# built; legalization only nudges it. Its output net takes the cell's name
# with _out, since a netlist reader refuses a net and a cell of one name.
proc tree_buffer {name master x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

# Register clock pins under a net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# A one-dimensional Liberty table at x, linear between its points
proc table_value {index values x} {
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# Geometry from the placed lanes: the spine's edges and each column's centre,
# with column c holding lanes c and c + 4
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
        continue
    }
    regexp {([0-9]+)$} [$inst getName] -> index
    set box [$inst getBBox]
    dict set columns [expr {$index % 4}] [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$index < 4} {
        set spine_top [$box yMin]
    } else {
        set spine_bottom [$box yMax]
    }
}
set spine_centre [expr {($spine_top + $spine_bottom) / 2}]
set tree_centre [expr {([dict get $columns 1] + [dict get $columns 2]) / 2}]
set pitch [expr {[dict get $columns 2] - [dict get $columns 1]}]

# Sinks of clk, before the tree
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]

# H-tree
#
# The trunk buffer stands on the spine's south edge, right above the channel
# that the wire from the pin runs up, rather than at the spine centre: the
# port's weak driver then sees 40 um less wire. From there a repeater and a
# branch buffer run west and east, and each branch buffer drives two column
# taps 94 um away. The repeater sits 0.4 of a column pitch out, where the
# legs before and after it are about equally long, since the first one also
# climbs to the spine centre. A tap drives its two lanes' clock pins itself,
# and its column's spine registers through a buffer of its own.
set entry_y [expr {$spine_bottom + 1.5 * [$block getDbUnitsPerMicron]}]
set trunk [tree_buffer clock_tree_centre $clock_trunk_buffer $tree_centre $entry_y $clock_net]
set branches {}
foreach side {west east} sign {-1 1} {
    set repeated [tree_buffer clock_tree_${side}_repeater $clock_trunk_buffer \
        [expr {$tree_centre + $sign * 0.4 * $pitch}] $spine_centre $trunk]
    dict set branches $side [tree_buffer clock_tree_$side $clock_trunk_buffer \
        [expr {$tree_centre + $sign * $pitch}] $spine_centre $repeated]
}
set taps {}
set spine_taps {}
set lane_clock_pins {}
dict for {column x} $columns {
    set side [expr {$column < 2 ? "west" : "east"}]
    set tap [tree_buffer clock_tree_column$column $clock_trunk_buffer $x $spine_centre [dict get $branches $side]]
    dict set taps $column $tap
    dict set spine_taps $column [tree_buffer clock_tree_spine$column $clock_root_buffer $x $spine_centre $tap]
}

# The trunk from the pin to the taps is routed at twice the width and
# spacing. On plain wires its lane pins came at 278 ps at the slow corner,
# over the 270 ps that the top may spend; with the rule at 230 ps.
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach net [$block getNets] {
    if {[regexp {^clock_tree_(centre|west|east|column)} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# Each sink moves to its column: a lane's clock pin onto the tap by the lane's
# index, a spine register or clock gate under the tap's spine buffer by the
# nearer column
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
        regexp {([0-9]+)$} [$inst getName] -> index
        set target [dict get $taps [expr {$index % 4}]]
        lappend lane_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    } else {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set column 0
        dict for {candidate centre} $columns {
            if {abs($x - $centre) < abs($x - [dict get $columns $column])} {
                set column $candidate
            }
        }
        set target [dict get $spine_taps $column]
    }
    $iterm disconnect
    $iterm connect $target
}

# Trees under the clock gates and on pclk first, then under the spine
# buffers. The builder counts the finished gated trees as the gates' insertion
# delay, so the gated and free registers of a column come out balanced; built
# in one pass, the gated ones ran up to 230 ps late.
set_wire_rc -clock -layer M6
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
        }
    }
}
lappend gated_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $gated_nets \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target
clock_tree_synthesis -clk_nets [lmap net [dict values $spine_taps] {$net getName}] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target

# Balance against the lanes
#
# The lanes' registers are clocked later than their pins by the latency that
# the lane view gives. Their mean is taken as the midpoint of the view's min
# and max clock tree paths at the slow corner, at the slew of the lane pins.
# Each column's spine registers are brought to it by a chain of delay buffers
# between the tap and the spine buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lane_pins_mean [mean_arrival $lane_clock_pins]
set lane_pin_slew 0.0
foreach pin $lane_clock_pins {
    set lane_pin_slew [expr {max($lane_pin_slew, [get_property [get_pins $pin] slew_max_rise])}]
}
set file [open [dict get $lane_libs slow]]
set lane_view [read $file]
close $file
set lane_latency 0.0
foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)[^"]*"([^"]*)"} $kind]
    if {![regexp $pattern $lane_view -> template values]} {
        error "clock: the lane view gives no ${kind}_clock_tree_path"
    }
    regexp [format {lu_table_template\(%s\)[^"]*"([^"]*)"} $template] $lane_view -> index
    set lane_latency [expr {$lane_latency + [table_value [split $index ,] [split $values ,] $lane_pin_slew] / 2}]
}
set lane_target [expr {$lane_pins_mean + $lane_latency}]
puts [format "clock: lane pins at %.1f ps, lane registers at %.1f ps" $lane_pins_mean $lane_target]

# Spine columns that come later than the lanes' registers can't be sped up
# here, so the lanes wait for them instead. Each tap feeds its two lane pins
# through the same number of trunk buffers, as many as bring the latest column
# within half a step of the lanes, while the lane pins stay inside their
# budget. A stage that would break the budget is taken out again.
set lane_nets $taps
set lane_delays 0
while {$lane_delays < $clock_delay_limit} {
    set latest_gap -1e9
    dict for {column spine_net} $spine_taps {
        set pins [clock_sinks $spine_net]
        if {[llength $pins]} {
            set latest_gap [expr {max($latest_gap, [mean_arrival $pins] - $lane_target)}]
        }
    }
    if {$latest_gap < $clock_delay_step / 2.0} {
        break
    }

    set stage {}
    dict for {column net} $lane_nets {
        set pins [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] ne $lane_master} {
                continue
            }
            set iterm
        }]
        lassign [[$block findInst clock_tree_column$column] getLocation] x y
        set output [tree_buffer clock_tree_lanes${column}_$lane_delays $clock_trunk_buffer $x $y $net]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        assign_ndr -ndr clock_trunk -net [$output getName]
        dict set stage $column [list $net $output $pins]
    }
    estimate_parasitics -placement

    set pin_latest 0.0
    foreach pin $lane_clock_pins {
        set pin_latest [expr {max($pin_latest, [get_property [get_pins $pin] arrival_max_rise])}]
    }
    if {$pin_latest > $clock_lane_pin_limit} {
        dict for {column entry} $stage {
            lassign $entry net output pins
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy [$block findInst clock_tree_lanes${column}_$lane_delays]
            odb::dbNet_destroy $output
        }
        estimate_parasitics -placement
        puts [format "clock: another stage before the lanes would bring their pins to %.1f ps, over %.1f ps" \
            $pin_latest $clock_lane_pin_limit]
        break
    }
    foreach {column entry} $stage {
        dict set lane_nets $column [lindex $entry 1]
    }
    incr lane_delays
    set lane_pins_mean [mean_arrival $lane_clock_pins]
    set lane_target [expr {$lane_pins_mean + $lane_latency}]
}
puts [format "clock: %d trunk buffers before the lane pins, lane pins at %.1f ps, lane registers at %.1f ps" \
    $lane_delays $lane_pins_mean $lane_target]

dict for {column spine_net} $spine_taps {
    set pins [clock_sinks $spine_net]
    set spine_buffer [$block findInst clock_tree_spine$column]
    if {![llength $pins]} {
        puts "clock: column $column has no spine registers"
        odb::dbInst_destroy $spine_buffer
        odb::dbNet_destroy $spine_net
        continue
    }
    set delays 0
    while {1} {
        set gap [expr {$lane_target - [mean_arrival $pins]}]
        if {$gap < $clock_delay_step / 2 || $delays >= $clock_delay_limit} {
            break
        }
        set input [$spine_buffer findITerm A]
        set feed [$input getNet]
        $input disconnect
        lassign [$spine_buffer getLocation] x y
        $input connect [tree_buffer clock_tree_delay${column}_$delays $clock_delay_buffer $x $y $feed]
        incr delays
        estimate_parasitics -placement
    }
    puts [format "clock: column %d, %d delay buffers, %d registers at %.1f ps, %.1f ps from the lanes' registers" \
        $column $delays [llength $pins] [mean_arrival $pins] [expr {[mean_arrival $pins] - $lane_target}]]
}

set_dont_touch [get_cells clock_tree_*]
set_dont_touch [get_nets clock_tree_*]
