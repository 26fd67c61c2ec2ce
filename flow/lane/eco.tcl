# Lane ECO edits

# The clock tree stays as built
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}

# Hold first, with the margin kept for flat timing across the lane edge
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
