# Picture of a finished block: cells, macros, clock nets and the signal wiring

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Display controls take effect offscreen only through save_image
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false Layers/M6 false
} {
    lappend options -display_option [list $control $value]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 600 {*}$options $::env(PICTURE)
