# ============================================================================
# setup.tcl
# Slice settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set core_margin    0.54

# The outline was sized for a starting utilization of 54% and fixed at RTL
# freeze, so the die no longer follows the synthesized area.
set die_width      115.128
set die_height     96.12
set macro_master   fakeregfile_128x64
# The gap between the columns of a lane carries every wire of the outer
# column and the write data to its lower macro. At 4.32 um its M3 and M5
# tracks overflowed in global routing beside the write-buffer lane. At
# 6.48 um the inner west column's pins fell where the router left M5
# end-of-line faults, which 5.94 um did too; 7.02 um routed clean.
set lane_gap       7.02
set stack_gap      1.08
set macro_halo     2.16
set macro_phase    0.044
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25
set pin_layer      M5
set pin_inset      1.08

# North edge, west to east. Write data feeds the write-buffer lane on the
# west side and read data leaves the reorder lane on the east side, with
# requests, credits, configuration, clock and scan in between.
set north_pins {
  xb_wr_valid xb_wr_data
  xb_req_valid xb_req_write xb_req_bg xb_req_bank xb_req_row xb_req_cell
  xb_bank_free xb_bank_free_id xb_wbuf_free
  rst_n scan_en scan_in clk scan_out
  xb_cfg xb_rd_credit xb_rob_free
  xb_rd_odd xb_rd_tag xb_rd_due xb_rd_complete xb_rd_valid xb_rd_data
}

# South edge, west to east, in the PHY's bump order
set south_pins {
  dfi_row_valid dfi_row_cmd dfi_row_bg dfi_row_bank dfi_row_addr
  dfi_col_valid dfi_col_write dfi_col_ap dfi_col_bg dfi_col_bank dfi_col_addr
  dfi_wrdata_en dfi_wrdata
  dfi_rddata_valid dfi_rddata
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width     0.018
set rail_pitch     0.54
set strap_pitch    5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set macro_strap_width   0.312
set macro_strap_spacing 0.228
set macro_strap_pitch   1.08
set macro_strap_offset  0.30
set macro_grid_halo_y  1.08

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
# The core is about 54% full. At a target of 0.62, and at 0.58 once the
# derived budgets brought more hold buffers, the placer packed the logic
# beside the lanes, and repair left a track of global-route overflow there.
set place_density  0.55
set port_buffer    BUFx4_ASAP7_75t_R
set scan_chains    {{clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}}}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew     20
set clock_delay_cells  {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                        BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_tolerance    2
set port_branch_offset 35
set setup_margin       10
set hold_margin        15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# With the port registers' clock branches in, a reserve of 0.25 left 2 to 4
# tracks of overflow in the east lane's gap after repair, and with the
# budgets derived on L18a 0.20 left one track at the mouth of the east
# lane's inner column.
set route_adjustment   0.15
set bottom_route_layer M2
set top_route_layer    M6
set rc_rules           rcx_patterns.rules
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_hold_margin    5
