# Lane ECO edits: hold first, with the margin kept for flat timing across the
# lane edge, then setup. The tree and the memories stay as they are.

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
