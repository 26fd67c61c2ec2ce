# Engine clock trees: an H-tree on clk from the spine centre to four column
# taps, the tree builder under each tap's spine registers, and a small tree of
# its own on pclk

set block [ord::get_db_block]

# One buffer of the H-tree, placed and kept as built
proc tree_buffer {name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus FIRM
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    return $output
}

# Geometry from the placed lanes: the spine's centre line and each column's
# centre, with column c holding lanes c and c + 4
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

# Sinks of clk, before the tree
set clock_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]

# H-tree: the trunk from the pin runs north between lanes 5 and 6 to the
# centre buffer, which drives a repeater and then a branch buffer to the west
# and to the east, each of which drives two column taps. A tap drives its two
# lanes' clock pins itself, and its spine registers through a buffer of their
# own, under which the tree builder works.
set trunk [tree_buffer clock_tree_centre $tree_centre $spine_centre $clock_net]
set pitch [expr {[dict get $columns 2] - [dict get $columns 1]}]
set branches {}
foreach side {west east} sign {-1 1} {
    set repeated [tree_buffer clock_tree_${side}_repeater [expr {$tree_centre + $sign * $pitch / 2}] $spine_centre $trunk]
    dict set branches $side [tree_buffer clock_tree_$side [expr {$tree_centre + $sign * $pitch}] $spine_centre $repeated]
}
set taps {}
set spine_taps {}
dict for {column x} $columns {
    set side [expr {$column < 2 ? "west" : "east"}]
    set tap [tree_buffer clock_tree_column$column $x $spine_centre [dict get $branches $side]]
    dict set taps $column $tap
    dict set spine_taps $column [tree_buffer clock_tree_spine$column $x $spine_centre $tap]
}

# Each sink moves to its column: a lane's clock pin onto the tap by the lane's
# index, a spine register under the tap's spine buffer by the nearer column
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
        regexp {([0-9]+)$} [$inst getName] -> index
        set target [dict get $taps [expr {$index % 4}]]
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

# The builder works under the spine buffers, under every clock gate and on
# pclk, and leaves the H-tree as built
set tree_nets [dict values $spine_taps]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
lappend tree_nets [[$block findBTerm pclk] getNet]

set_wire_rc -clock -layer M6
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target

set_dont_touch [get_cells clock_tree_*]
set_dont_touch [get_nets clock_tree_*]
