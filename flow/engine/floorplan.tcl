# Engine floorplan stage: two rows of four lanes about a horizontal spine,
# pins, taps, power grid and scan flops

source flow/setup.tcl
source flow/engine/lane_views.tcl

read_verilog $::env(NETLIST)
link_design $design

set ::flow_scan_free 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
run_hook after_constraints
run_engine_hook after_constraints

set block [ord::get_db_block]
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]

# Outline
#
# The spine is sized by its horizontal wiring, since no horizontal layer
# crosses a lane. About 2,050 nets cross its busiest cut, but with the cells'
# own wiring global routing asked for up to 145% of the tracks at the centre
# of an 80 um spine. The core ends 5 um inside the die, which leaves room for
# the pins, and the lanes stand flush with its edges.
# The spine is a whole number of row pairs tall, so that both lane rows sit on
# the top's row grid.
proc on_grid {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
set site_width 0.054
set row_pair 0.54
set spine_height [on_grid $spine_target $row_pair]
set margin_x [on_grid $die_margin $site_width]
set margin_y [on_grid $die_margin $row_pair]

# Lane columns start on a 0.576 um grid, a common multiple of the M3 to M7
# pitches, so that every lane's pins stay on the top's tracks and place_macro
# keeps the channels equal.
set lane_grid 0.576
set first_column [on_grid $margin_x $lane_grid]
set column_pitch [on_grid [expr {$lane_width + $lane_channel}] $lane_grid]
set core_width [on_grid [expr {$first_column - $margin_x + 3 * $column_pitch + $lane_width}] $site_width]
set core_height [on_grid [expr {2 * $lane_height + $spine_height}] $row_pair]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: lane %.3f x %.3f um, spine %.2f um, die %.3f x %.3f um" \
    $lane_width $lane_height $spine_height $die_width $die_height]

# Lanes
#
# Lanes 0 to 3 form the upper row from west to east, as drawn (R0, pins facing
# south). Lanes 4 to 7 form the lower row, mirrored (MX, pins facing north).
# Column c thus holds lanes c and c + 4, which face one station in the spine.
set spine_bottom [expr {$margin_y + $lane_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes [$inst getName]
    }
}
if {[llength $lanes] != 8} {
    error "floorplan: [llength $lanes] lane instances, not 8"
}
foreach name $lanes {
    if {![regexp {^u_lane([0-7])$} $name -> index]} {
        error "floorplan: unexpected lane instance $name"
    }
    set x [expr {$first_column + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $margin_y] -orientation MX
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# Channels: hard blockages, and rows too short to keep
for {set column 0} {$column < 3} {incr column} {
    set left [expr {$first_column + $column * $column_pitch + $lane_width}]
    set right [expr {$first_column + ($column + 1) * $column_pitch}]
    create_blockage -region [list $left $margin_y $right $spine_bottom]
    create_blockage -region [list $left $spine_top $right [expr {$margin_y + $core_height}]]
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $lane_halo -halo_width_y $lane_halo -row_min_width [expr {$lane_channel + 2.0}]

# Pins
#
# clk enters at the centre of the south edge, below the channel between lanes
# 5 and 6. The intake and write stream (1,071 pins) are centred on the south
# edge on M7, one on every fourth track, and reach the spine over lanes 5 and
# 6. The west end of the spine takes command, completion, freed slot, APB,
# scan, pclk, rst_n and presetn (296 pins) on M4 and M6.
set_routing_layers -signal $signal_layers -clock $clock_layers
set centre [expr {$first_column + 2 * $column_pitch - ($column_pitch - $lane_width) / 2}]
place_pin -pin_name clk -layer M7 -location [list $centre 0] -force_to_die_boundary

set south [get_ports {in_valid in_ready in_data[*] in_lane[*] wr_valid wr_ready wr_data[*] wr_addr[*]}]
set south_span [expr {([llength $south] + 4) * 4 * 0.064}]
set_io_pin_constraint -pin_names $south \
    -region bottom:[expr {$centre - $south_span / 2}]-[expr {$centre + $south_span / 2}]

set west_bottom [expr {$spine_bottom + 2.0}]
set west_top [expr {$spine_top - 2.0}]
set west_third [expr {($west_top - $west_bottom) / 3}]
set pclk_chain [dict get $scan_chains clk]
set apb [get_ports [list pclk presetn apb_* "$scan_in_port\[$pclk_chain\]" "$scan_out_port\[$pclk_chain\]"]]
set host [get_ports {rst_n cmd_* cpl_* free_*}]
set scan [list [get_ports $scan_enable]]
for {set chain 0} {$chain < $pclk_chain} {incr chain} {
    lappend scan [get_ports "$scan_in_port\[$chain\]"] [get_ports "$scan_out_port\[$chain\]"]
}
set_io_pin_constraint -pin_names $apb -region left:[expr {$west_top - $west_third}]-$west_top
set_io_pin_constraint -pin_names $host \
    -region left:[expr {$west_bottom + $west_third}]-[expr {$west_top - $west_third}]
set_io_pin_constraint -pin_names $scan -region left:$west_bottom-[expr {$west_bottom + $west_third}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 4 -min_distance_in_tracks

source flow/engine/pdn.tcl

source flow/scan.tcl
scan_swap
global_connect

run_hook after_floorplan

report_design_area

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
