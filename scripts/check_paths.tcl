# Scan and clock paths as the checks of a placed or finished block follow
# them. Sourced by check_placed.tcl and engine_check_placed.tcl after the
# libraries.

# Whether a master is a buffer or an inverter, by its Liberty function and
# not its name: the cells that later stages resize to or add (CKINVDC
# inverters, HB hold buffers, BUFx..f) count for what they do
proc is_repeater {master} {
    set name [$master getName]
    if {![dict exists $::repeater_masters $name]} {
        set cell [sta::find_liberty_cell $name]
        dict set ::repeater_masters $name \
            [expr {$cell eq "NULL" ? "" : [$cell is_buffer] ? "buffer" : [$cell is_inverter] ? "inverter" : ""}]
    }
    dict get $::repeater_masters $name
}
set repeater_masters {}

# The one input signal pin of a repeater
proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return NULL
}

# The clock port of a pin, followed back through buffers, inverters and
# clock gates (in at CLK) and nothing else: {port inverters ""} when found,
# {"" 0 where} when the path stops
proc clock_root {iterm} {
    set inverters 0
    set seen {}
    while 1 {
        set at "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" 0 "$at is unconnected"]
        }
        if {[dict exists $seen [$net getName]]} {
            return [list "" 0 "a loop at [$net getName]"]
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverters ""]
            }
        }
        set drivers [lmap candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set candidate
        }]
        if {[llength $drivers] != 1} {
            return [list "" 0 "[$net getName] before $at has [llength $drivers] drivers"]
        }
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        set kind [is_repeater $master]
        if {$kind ne ""} {
            set iterm [repeater_input $inst]
            incr inverters [expr {$kind eq "inverter"}]
        } elseif {[string match ICG* [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list "" 0 "[$inst getName] ([$master getName]) drives [$net getName] before $at"]
        }
    }
}

# Names of the clock of each chain, in the order that scan stitching numbers
# them
proc chain_clocks {} {
    set clocks {}
    dict for {clock count} $::scan_chains {
        lappend clocks {*}[lrepeat $count $clock]
    }
    return $clocks
}

# The stage of the DEF under check: placed (2_place.def, the default) or
# final (the routed and filled final.def)
proc check_stage {} {
    set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
    if {$stage ni {placed final}} {
        error "CHECK_STAGE is '$stage', not placed or final"
    }
    return $stage
}
