# ============================================================================
# setup.tcl : top layout settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set aspect              1.3
set core_margin         2.16
set grid_step           0.27
set partition_master    huf_partition
set partition_grid      0.432
set partition_channel   12.0
set north_band          12.0
set south_band          0.0
set buffer_pattern      {^u_litbuf\.g_macro\\\[(\d+)\\\]\.u_sram\.u_macro$}
set buffer_channel      14.0
set centre_gap          12.0
# The middle band carries the table broadcast, read data and literal buses
# across the centre line on its horizontal layers. At 118 um some 5,700 nets
# met 4,750 tracks there in global routing; at 144 um the top routes.
set min_logic_strip     30.0
set band_density        0.50
set north_band_registers {u_fetch.r_* u_fetch.ar_select* u_fetch.ar_slot_*}

set pin_reference       signoff/moguer_huf.frame.def
set scan_in_port        scan_in
set scan_out_port       scan_out
set core_chains         {40 41 42 43 44 45 46 47 48 49 50 51 52}
set register_chain      53

set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set macro_row_halo      2.0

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
set m7_width            0.544
set m7_spacing          0.128
set m7_pitch            5.4
set m8_width            1.8
set m8_spacing          1.44
set m8_pitch            6.48
set m9_width            1.8
set m9_spacing          1.44
set m9_pitch            6.48

# ============================================================================
# Placement
# ============================================================================

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.70
set scan_enable_port    scan_en
set reset_ports         {rst_n reg_rst_n}
set clock_gate_cells    ICG*
set root_gate_count     1
set root_gate_offset    8.0
set root_gate_step      4.0
set root_free_registers {g_bnd*.rst_q* g_bnd*.clk_en_q* core_hold_q*}
set clock_ports         {clk reg_clk}
set port_clocks         {reg_clk {s_axil_* reg_rst_n}}

# Spare groups
# Each group holds the gates of a cone the size of the output aligner's
# start term. The pitch keeps every point of a grid cell within 27 um
# (Manhattan) of the cell's centre, 3 um inside the reach of a cone's wires.
# A buffer and a delay cell in each group serve a hold fix in the metal too.
set spare_cells         {NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 2 AOI22x1_ASAP7_75t_R 2
                         BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1}
set spare_tie_cell      TIELOx1_ASAP7_75t_R
set spare_pitch         27.0
set spare_macro_keepout 4.0
set spare_reach         30.0

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew      30
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set trunk_buffer        BUFx16f_ASAP7_75t_L
set trunk_branch_buffer BUFx12_ASAP7_75t_L
set trunk_pin_offset    6.0
set trunk_balance_gap   12.0
set band_leaf_window    10.0
# Placement estimates at the clock stage read each tree later than the
# extracted layout does, at the slow corner, by these amounts (ps, run B5):
# the top's own tree by 45, reg_clk's chain and tree by 35, and the
# partitions' registers behind the trunk by 5. The balances aim at the
# extracted arrivals.
set estimate_excess     {clk 45.0 reg_clk 35.0 partitions 5.0}
set scan_hop_buffer     BUFx2_ASAP7_75t_R
set hold_repair_margin  10
# Hold repair takes the kit's delay cells, which the flow otherwise bars
# with every *xp* cell. At the fast corner HB1 gives about 13 ps in 0.058
# um2 and HB4 about 36 ps in 0.102 um2, against 15 ps for a BUFx2 in 0.073.
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair runs at the tree, at global route and on extracted wires.
# HOLD_REPAIR=0 in the environment leaves it out at all three, so that the
# unrepaired misses can be counted; setup repair stays.
set hold_repair         [expr {[info exists ::env(HOLD_REPAIR)] ? $::env(HOLD_REPAIR) : 1}]

# ============================================================================
# Routing
# ============================================================================

set route_adjustment    0.25
set routed_setup_margin 10
# Flat timing of the top with the partitions read hold some 2 ps worse
# than the top alone (run RL8), so 10 ps at the repair leaves sign-off and
# flat timing above 0 with the 8 ps of uncertainty still counted.
set routed_hold_margin  10
set filler_cells        {}
foreach flavour {R L SL} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavour
    }
}
