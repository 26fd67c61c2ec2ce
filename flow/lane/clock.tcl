# Lane clock tree

# Inferred gates take the place of the leaf level. Synthesis maps them to the
# smallest gate, behind which the tree builder would add a leaf buffer for
# each; sized up, a gate drives its registers itself.
set leaf_master [[ord::get_db] findMaster $leaf_gate]
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $inferred_gate} {
        $inst swapMaster $leaf_master
        incr sized
    }
}
puts "clock: $sized inferred gates sized to $leaf_gate"

# The memories are ordinary sinks of the register tree, so that they are
# balanced with their input and output registers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_target
