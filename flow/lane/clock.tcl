# Lane clock tree

set block [ord::get_db_block]

# The tree builder would give the memories a tree of their own, clocked well
# ahead of their input registers. Their clock pins are taken off before the
# tree and joined to the nearest leaf of their own gated branch after it.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set memory_clocks [$inst getName] $iterm
        }
    }
    $pin disconnect
}

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target

# Leaf nets of a branch: the nets under a driver, through the tree's buffers,
# that reach register clock pins
proc clock_leaves {driver} {
    set leaves {}
    set queue [list [$driver getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each memory takes the nearest leaf that no other memory has taken, so that
# no leaf buffer drives more than one memory clock pin
set taken {}
dict for {name driver} $memory_clocks {
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [clock_leaves $driver] {
        if {[dict exists $taken [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "clock: no free register leaf under the clock of $name"
    }
    dict set taken [$best getName] 1
    [$inst findITerm clk] connect $best
}
