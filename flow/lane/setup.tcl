# Lane settings

set design lane
set cell_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set buffer_macro fakeram_256x64
set free_list_macro fakeram7_256x32

# Cells that no step may add: the tiny drives of the kit, flops without a
# scan twin, scan flops, which only the scan step places, and clock gates,
# which only synthesis places
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*}

# Layers: signals on M1 to M6, M1 for the cells' own pins only
set signal_layers M2-M6
set clock_layers M4-M6

# Floorplan
set aspect_ratio 1.6
set target_utilization 0.52
set area_growth 1.15
set area_allowance 190.0

# Routed area of run h (cells, taps and macros, no fill), which sets the
# outline from RTL freeze on
set routed_area 11560.9
set core_margin 1.08
set pin_channel 6.0
set macro_halo 2.0

# Pins at least 0.192 um apart: every sixth M3 track and every fourth M5 track
set pin_layers {M3 M5}
set pin_spacing 0.192
set pin_corner 2.0
set control_span 14.0
set free_span 10.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid: M1 and M2 rails, M5 straps that also cross the macros onto
# their M4 supply pins, M6 straps as the block's supply pins
set rail_layers {M1 M2}
set rail_width 0.018
set straps {
    M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set supply_pin_layers {M6}
set macro_supply_layers {M4 M5}
set macro_grid_halo {2.0 2.0 2.0 2.0}

# Scan: chains for each clock, at most this many flops each
set scan_chains {clk 6}
set scan_chain_limit 2000
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer BUFx2_ASAP7_75t_L
set synchronizer_pattern {*first_stage*}

# Placement, with an RVT buffer at each input port
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree: LVT buffers, 40 ps of skew inside the lane, 6 ps of hold kept
# in hand for the timing across the lane edge, and inferred gates sized to
# drive their registers without a leaf buffer
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_target 40
set hold_margin 6
set inferred_gate ICGx1_ASAP7_75t_L
set leaf_gate ICGx3_ASAP7_75t_L

# Routing: M2 and M3 give up more of their tracks to the cells' pins
set route_adjustments {M2 0.5 M3 0.3 M4-M6 0.15}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
