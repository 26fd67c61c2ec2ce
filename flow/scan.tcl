# Scan insertion by odb

# The port net of a bit of a bus port, made if synthesis left none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net on an output pin, made if nothing reads it yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Tie cells left with nothing to drive
proc remove_unloaded_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}

# The scan flop that replaces a flop of this master, or NULL for other cells.
# ASAP7's scan flops have only QN, as the flops that synthesis maps to, so D,
# CLK and QN keep their nets and the chains invert.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive flavour]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    return $twin
}

proc scan_swap {} {
    set block [ord::get_db_block]
    set enable_net [port_net $::scan_enable]

    set swapped 0
    foreach inst [$block getInsts] {
        set scan_master [scan_twin [$inst getMaster]]
        if {$scan_master eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    # Any flop left without a scan twin stops the flow
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
            error "scan: [$inst getName] ($master_name) has no scan twin"
        }
    }

    # Clock gates open while shifting
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_pin [$inst findITerm SE]
        if {[$test_pin getNet] ne $enable_net} {
            $test_pin disconnect
            $test_pin connect $enable_net
            incr gates
        }
    }

    set ties [remove_unloaded_ties]
    puts "scan: $swapped flops swapped, $gates clock gates tied to $::scan_enable, $ties tie cells removed"
}

# The port that clocks a pin, followed back through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc scan_stitch {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Scan flops by clock port
    set flops {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match SDF* $master_name]} {
            continue
        }
        if {[string match SDFL* $master_name]} {
            error "scan: [$inst getName] is clocked on the falling edge, which these chains have no lockup latch for"
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        lassign [$inst getLocation] x y
        dict lappend flops $clock [list $x $y $inst]
    }
    dict for {clock members} $flops {
        if {![dict exists $::scan_chains $clock]} {
            error "scan: [llength $members] flops on $clock, which has no chains"
        }
    }

    set chain_index 0
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {10 * [$site getHeight]}]
    set report {}
    dict for {clock count} $::scan_chains {
        if {![dict exists $flops $clock]} {
            error "scan: chains are set for $clock, which clocks no flop"
        }
        set members [lsort -integer -index 0 [dict get $flops $clock]]
        set total [llength $members]
        set length [expr {($total + $count - 1) / $count}]
        # Over-long chains are still stitched, so that the layout goes on;
        # the placement check fails them.
        if {$length > $::scan_chain_limit} {
            puts "scan: $total flops on $clock need chains of $length, over the limit of $::scan_chain_limit"
        }

        for {set chain 0} {$chain < $count} {incr chain} {
            # A vertical slice of the flops, walked up in bands, each band in
            # the other direction from the last
            set slice [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            set ordered {}
            foreach flop [lsort -integer -index 1 $slice] {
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

            # The last flop feeds the scan output, so it must not be the first
            # stage of a synchronizer
            set last [expr {[llength $insts] - 1}]
            for {set k $last} {$k >= 0} {incr k -1} {
                if {![string match $::synchronizer_pattern [[lindex $insts $k] getName]]} {
                    break
                }
            }
            if {$k < 0} {
                error "scan: chain $chain_index holds only synchronizer flops"
            }
            if {$k != $last} {
                set tail [lindex $insts $k]
                set insts [lreplace $insts $k $k]
                lappend insts $tail
            }

            # Scan input, then each flop's QN into the next SI
            set previous [port_net "$::scan_in_port\[$chain_index\]"]
            foreach inst $insts {
                set scan_pin [$inst findITerm SI]
                $scan_pin disconnect
                $scan_pin connect $previous
                set previous [output_net $inst QN]
            }

            # Scan output: reuse the buffer that drove it low, else add one
            set out_net [port_net "$::scan_out_port\[$chain_index\]"]
            set driver ""
            foreach iterm [$out_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm disconnect
                    }
                }
                set driver ""
            }
            if {$driver eq ""} {
                set driver [odb::dbInst_create $block [$db findMaster $::scan_buffer] "scan_out_buffer_$chain_index"]
                [$driver findITerm Y] connect $out_net
                set x [lindex [[lindex $insts end] getLocation] 0]
                set y [lindex [[lindex $insts end] getLocation] 1]
                $driver setLocation $x $y
                $driver setPlacementStatus PLACED
            }
            set input [$driver findITerm A]
            $input disconnect
            $input connect $previous

            lappend report "chain $chain_index: $clock, [llength $insts] flops"
            incr chain_index
        }
    }
    remove_unloaded_ties
    puts "scan: [join $report {; }]"
}
