# Engine settings

set design engine
set cell_flavours {LVT RVT SLVT}

# The lanes are the only macros. Their views come from the lane's own build,
# not from the kit, and are read by lane_views.tcl.
set macro_masters {}
set lane_master lane
set lane_lef $::env(LANE_VIEW_LEF)
set lane_libs $::env(LANE_VIEW_LIBS)

# Cells that no step may add: the tiny drives of the kit, flops without a
# scan twin, and scan flops and clock gates, which only the scan step places
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG*}

# Floorplan
set spine_target 80.0
set lane_channel 10.0
set die_margin 5.0
set lane_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing: signals up to M7, M8 and M9 for power only
set signal_layers M2-M7
set clock_layers M4-M7

# Scan: 48 chains on clk through the lanes' chains, one on pclk
set scan_chains {clk 48 pclk 1}
set lane_chains 6
set scan_chain_limit 2000
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer BUFx2_ASAP7_75t_L
set synchronizer_pattern {*first_stage*}

# Placement
set place_density 0.60

# Clock trees: the H-tree's own buffers, then the builder's
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_target 40
set hold_margin 6
