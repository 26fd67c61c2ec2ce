# Engine settings

set design engine

# Router commands of the engine's own stages, from the tool layer
proc run_engine_hook {name} {
    set hook $::env(ENGINE_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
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
# An 80 um spine overflowed global routing in its centre by up to 45%
set spine_target 110.0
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

# Placement: the spine's cells fill about a fifth of it, and a low target
# density spreads them and their local wiring over its height
set place_density 0.45

# Clock trees: the H-tree's own buffers, then the builder's
#
# The H-tree's nine buffers alone are SLVT. With LVT ones the lane clock pins
# came at 265 ps at the slow corner even on double-width wires, too close to
# the 270 ps that the top may spend; SLVT ones brought them to 230 ps.
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_target 40
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_step 20
set clock_delay_limit 12
# Lane pins may wait behind trunk buffers up to 8 ps short of their 270 ps,
# which routing takes up
set clock_lane_pin_limit 262
set hold_margin 6

# Setup is repaired against the lane's views and the flow's own extraction,
# which read the port paths up to 18 ps better than sign-off does (run L:
# +9.2 ps here, -8.4 ps at sign-off from wr_ready into the write port's
# registers), so the repairs keep 30 ps in hand
set setup_margin 30

# Routing: M2 and M3 give up more of their tracks to the cells' pins, as in
# the lane
set route_adjustments {M2 0.5 M3 0.3 M4-M7 0.15}

# Fill: decap cells first, then plain fillers. Routing keeps off M1, so the
# decaps' M1 shapes meet no signal wire. The spine is four fifths empty, and
# with plain fillers alone it held 2.5 million fill cells, which made the
# database 670 MB.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ECO round: slew and load repaired with 10% in hand
set eco_slew_margin 10
set eco_cap_margin 10
