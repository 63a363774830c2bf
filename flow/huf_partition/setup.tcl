# ============================================================================
# setup.tcl : partition layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization  0.62
set core_margin         1.08
set grid_step           0.27
set lane_macro_pattern  {^g_lane\\\[(\d+)\\\]\.u_lane\.g_macro\\\[(\d+)\\\]\.u_sram\.u_macro$}
set pin_edge            bottom
set pin_layer_across    M5
set pin_layer_along     M4
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chain_count    10

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_row_halo      2.0
set macro_stack_gap     0.96

# ============================================================================
# Power grid
# ============================================================================

set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.12
set m5_spacing          0.072
set m5_pitch            2.16
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            4.32

# ============================================================================
# Placement
# ============================================================================

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.66
set scan_enable_port    scan_en
set reset_ports         {rst_n}
set clock_ports         {clk}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30
set hold_repair_margin  10

# ============================================================================
# Routing
# ============================================================================

set route_adjustment    0.25
set routed_setup_margin 10
set routed_hold_margin  10
set filler_cells        {}
foreach flavour {R L SL} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavour
    }
}
