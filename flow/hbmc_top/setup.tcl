# ============================================================================
# setup.tcl
# Top settings by stage of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
set block_master   hbmc_slice
set block_views    build/hbmc_slice/hbmc_slice

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set aspect         3.0
set core_margin    0.54
set fixed_die_width  482.544
set fixed_die_height 159.84
set channel        6.48
set band_top       4.32
set slice_halo_x   3.78
# Cells right above a slice's north edge sat on the escape of its 712 pins,
# and the first rows of the strip overflowed there. At 1.62 um the global
# route's overflow fell from 21 to 7 tracks; at 2.16 um the route failed.
set slice_halo_y   1.62
set macro_master   fakeregfile_128x64
set lane_gap       4.32
set macro_halo     2.16
set macro_phase    0.044
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25
set edge_layer     M5
set side_layer     M4
set pin_inset      2.16

# North edge, west to east. Each write port lies over the slice that it
# reaches first, at the ends. Each read port serves only its own two slices,
# so its pins stand over them: tm_rd0_ over slices 0 and 1, tm_rd1_ over
# slices 2 and 3, on either side of the read-request and recycle ports in
# the middle.
set north_west_pins {
  tm_wr0_valid tm_wr0_ready tm_wr0_sop tm_wr0_data tm_wr0_ptr_valid tm_wr0_ptr
  tm_rd0_valid tm_rd0_ready tm_rd0_last tm_rd0_ptr tm_rd0_data
}
set north_middle_pins {
  tm_rreq_valid tm_rreq_ready tm_rreq_ptr
  tm_rcy_valid tm_rcy_ready tm_rcy_ptr
}
set north_east_pins {
  tm_rd1_data tm_rd1_ptr tm_rd1_last tm_rd1_ready tm_rd1_valid
  tm_wr1_valid tm_wr1_ready tm_wr1_sop tm_wr1_data tm_wr1_ptr_valid tm_wr1_ptr
}

# West edge, south to north, beside the north strip
set west_pins {
  scan_en scan_in scan_out
  rst_n clk aclk aresetn
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width     0.018
set rail_pitch     0.54
set strap_pitch    5.4
set m5_strap_width 0.12
set m6_strap_width 0.288
set m7_strap_width 0.544
# Each slice's current reaches its M6 pins through the M7 straps over it,
# so M7 runs at the M6 pitch.
set m7_strap_pitch 5.4

# Bumps stand on a 43.2 um square grid for each supply, the ground grid set
# half a pitch off in both directions. M9 runs upright and M8 flat, each at
# a fifth of the bump pitch for each net, so that every bump lands on a
# strap of its own net.
set bump_pitch      43.2
set bump_columns    11
set supply_rows     4
set ground_rows     3
set bump_x          13.608
set bump_y          15.12
set bump_length     8.0
set mesh_width      2.0
set mesh_pitch      8.64

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
# The strip is about 48% full. A target near that spreads the gather slots
# over the strip's middle instead of packing them at 62%. At 0.52 the global
# route's overflow there fell from 1,910 to 1,281 tracks.
set place_density  0.50
set port_buffer    BUFx4_ASAP7_75t_R
set stage_padding  4
set scan_chains {
  {aclk {scan_in[0]} {scan_out[0]}}
  {clk  {scan_in[1] scan_in[2] scan_in[3]} {scan_out[1] scan_out[2] scan_out[3]}}
}

# The lowest rows of the strip carry the configuration bus and the
# crossbar's port data along the slices' pins and have no track to spare.
# A repair buffer there between two long east-west wires holds such a trunk
# in those rows, so it is moved up to where the strip has room. A buffer
# whose new place would fall on a register file's halo or off the core stays.
set trunk_rows       40
set trunk_lift_rows  60
set trunk_min_length 10.0

proc lift_trunk_buffers {old_names} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low  [tcl::mathfunc::max {*}[lmap inst [macros_of $::block_master] {[$inst getBBox] yMax}]]
  set high [expr {$low + $::trunk_rows * $row_height}]
  set lift [expr {$::trunk_lift_rows * $row_height}]
  set core [$block getCoreArea]
  set halo [dbu $::macro_halo]
  set keepouts [lmap inst [macros_of $::macro_master] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }]
  set old [dict create]
  foreach name $old_names {
    dict set old $name 1
  }

  set lifted 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$y < $low || $y >= $high || [dict exists $old [$inst getName]]} {
      continue
    }

    # Trunk test
    set trunk 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set span [$net getTermBBox]
      if {[$span getDX] < [dbu $::trunk_min_length] || [$span getDY] > [$span getDX]} {
        set trunk 0
      }
    }
    if {!$trunk} {
      continue
    }

    # New place, clear of the register files' halos
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [expr {[$box yMin] + $lift}]
    set y1 [expr {[$box yMax] + $lift}]
    set clear [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
        set clear 0
      }
    }
    if {$clear} {
      $inst setLocation $x [expr {$y + $lift}]
      incr lifted
    }
  }
  return $lifted
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_cluster_size  24
set clock_max_skew      20
set clock_delay_cells   {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                         BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_tolerance     2
set port_branch_offset  25
# The port registers of both levels must lie in 565 to 590 ps at the slow
# corner. The routed tree, with the clock port drivers of the SDC, reads 50
# to 100 ps later than its placement estimate, by branch, so the clock
# stage aims low and the ECO sets the rest on extracted wires. The ECO first
# aims 15 ps short of 575 ps on its estimates, then pads each root until
# the band's centre lies at the window's on the extraction, with its latest
# register at least 2 ps inside the window's top.
set port_window_low     565
set port_window_high    590
set port_arrival_target 575
set port_aim_guard      15
set port_band_guard     2
set port_arrival_placed 470
set setup_margin        10
set hold_margin         0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The router finished the first routed top with no violation from a global
# route that overflowed by 18,838 tracks at a reserve of 0.25, so a smaller
# reserve still leaves it the room that it needs.
set route_adjustment    0.10
# The strip's east-west cuts are about 84% used (2,193 nets across 2,600
# tracks east of slice 2), and the overflow left above the slices varied
# from 3 to 21 tracks with placement changes that did not touch it. The
# stage stops above this bound, which keeps a run of the size seen before
# (1,910 tracks) from reaching detailed routing. The port registers' clock
# branches add clock wires to the strip.
set route_overflow_allowed 25
set bottom_route_layer  M2
set top_route_layer     M7
set rc_rules            rcx_patterns.rules
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Hold buffers are placed on estimates and routed afterwards, which took
# 6.4 ps from the input paths into the slices at the fast corner.
set eco_hold_margin     12
