# Lane floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Outline
#
# Once a routed pass has measured the lane, the core holds that routed area
# at 52%. Before it, the core holds the cells of the scan netlist grown by 15%
# for repair and scan hold buffers, 190 um2 of hold buffers on the memory
# inputs, and the macros, at 52%.
if {[info exists routed_area]} {
    set core_area [expr {$routed_area / $target_utilization}]
} else {
    set core_area [expr {($area_growth * $cell_area + $area_allowance + $macro_area) / $target_utilization}]
}
set rows_wanted [expr {sqrt($core_area / $aspect_ratio) * $dbu / $row_height}]
set margin [expr {round($core_margin * $dbu)}]

# Buffer macros sit flush with the north edge. Their M4 pins lie on the M4
# tracks only if the macro origin is on the 48 nm track pitch, and mirrored
# copies keep their rails in step with the top's rows only with an even
# number of rows. Of the row counts that allow both, the one nearest the
# wanted height is taken, and the width then holds the core at the target
# utilization, so the aspect ratio moves a little instead.
set buffer_master [$db findMaster $buffer_macro]
set macro_width [$buffer_master getWidth]
set macro_height [$buffer_master getHeight]
set track_pitch [expr {round(0.048 * $dbu)}]
set rows 0
for {set candidate [expr {int($rows_wanted) - 16}]} {$candidate <= int($rows_wanted) + 16} {incr candidate} {
    if {$candidate % 2 != 0 || ($margin + $candidate * $row_height - $macro_height) % $track_pitch != 0} {
        continue
    }
    if {$rows == 0 || abs($candidate - $rows_wanted) < abs($rows - $rows_wanted)} {
        set rows $candidate
    }
}
if {$rows == 0} {
    error "floorplan: no row count puts the buffer macros on the M4 tracks"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {int(ceil($core_area * $dbu * $dbu / $core_height / $site_width)) * $site_width}]

set buffers {}
set free_list {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $buffer_macro {lappend buffers $inst} \
        $free_list_macro {lappend free_list $inst}
}
set channel [expr {round($pin_channel * $dbu)}]
set row_width [expr {[llength $buffers] * $macro_width + [llength $buffers] / 2 * $channel}]
if {$core_width < $row_width} {
    error "floorplan: core of [expr {$core_width / $dbu}] um is narrower than the macro row of [expr {$row_width / $dbu}] um"
}

set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {double($core_right + $margin) / $dbu}] [expr {double($core_top + $margin) / $dbu}]] \
    -core_area [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
        [expr {double($core_right) / $dbu}] [expr {double($core_top) / $dbu}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, %d rows, aspect %.3f" \
    [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] $rows \
    [expr {double($core_width) / $core_height}]]

# Buffer macros
#
# The two macros of one buffer share an address, so they are paired by the net
# on addr_in[0]. Each pair faces across a pin channel, the first mirrored so
# that its pins (on the west edge in R0) face east; pairs stand back to back.
set pairs {}
foreach inst $buffers {
    dict lappend pairs [[[$inst findITerm {addr_in[0]}] getNet] getName] $inst
}
if {[dict size $pairs] * 2 != [llength $buffers]} {
    error "floorplan: the [llength $buffers] buffer macros do not pair up by address"
}
set row_bottom [expr {$core_top - $macro_height}]
set x $margin
set channels {}
foreach address [lsort -dictionary [dict keys $pairs]] {
    set pair [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [dict get $pairs $address]]
    if {[llength $pair] != 2} {
        error "floorplan: [llength $pair] buffer macros share address net $address"
    }
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list [expr {double($x) / $dbu}] [expr {double($row_bottom) / $dbu}]] -orientation MY -exact
    lappend channels [expr {$x + $macro_width}]
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$east getName] -location [list [expr {double($x) / $dbu}] [expr {double($row_bottom) / $dbu}]] -orientation R0 -exact
    set x [expr {$x + $macro_width}]
}

# Free-list macro, pins facing west to the allocator below it
set halo [expr {round($macro_halo * $dbu)}]
if {[llength $free_list] != 1} {
    error "floorplan: expected one $free_list_macro, found [llength $free_list]"
}
set free_master [$db findMaster $free_list_macro]
set free_x [expr {$core_right - [$free_master getWidth]}]
set free_y [expr {($row_bottom - 2 * $halo - [$free_master getHeight]) / $track_pitch * $track_pitch}]
place_macro -macro_name [[lindex $free_list 0] getName] -location [list [expr {double($free_x) / $dbu}] [expr {double($free_y) / $dbu}]] -orientation R0 -exact

# Pin channels stay free of cells
foreach left $channels {
    odb::dbBlockage_create $block $left [expr {$row_bottom - $halo}] [expr {$left + $channel}] $core_top
}

# Rows and taps. The rows are cut half a channel wide beside the macros, so
# that no row piece is left inside a pin channel.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x [expr {max($macro_halo, $pin_channel / 2)}] -halo_width_y $macro_halo

# Pins on the south edge, in data-flow order from west to east: line input,
# control and scan with clk at the centre, write output and completion, and
# the freed-slot pins at the east end by the allocator
set_routing_layers -signal $signal_layers -clock $clock_layers
set die_width [expr {double($core_right + $margin) / $dbu}]
set centre [expr {$die_width / 2}]
set east_end [expr {$die_width - $pin_corner - $free_span}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.192} -force_to_die_boundary

proc pin_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}
set_io_pin_constraint -pin_names [pin_names {line_*}] \
    -region bottom:$pin_corner-[expr {$centre - $control_span / 2}]
set_io_pin_constraint -pin_names [pin_names {rst_n wake cmd_* base* enable enabled busy ev_* scan_*}] \
    -region bottom:[expr {$centre - $control_span / 2}]-[expr {$centre + $control_span / 2}]
set_io_pin_constraint -pin_names [pin_names {wr_* cpl_*}] \
    -region bottom:[expr {$centre + $control_span / 2}]-$east_end
set_io_pin_constraint -pin_names [pin_names {free_*}] \
    -region bottom:$east_end-[expr {$die_width - $pin_corner}]
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing \
    -corner_avoidance $pin_corner -exclude left:* -exclude right:* -exclude top:*
