# ============================================================================
# floorplan.tcl
# Slice outline, macro lanes, pins, taps and scan flops
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/hbmc_slice/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_views SS
read_verilog $build_dir/synth.v
link_design $level

# Scan flops are swapped first, so that the reported utilization counts them.
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lassign [cell_areas] cell_area macro_area
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_left   $core_margin
set core_right  [expr {$core_margin + $core_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro lanes
# ----------------------------------------------------------------------------
# Each lane is two columns of two macros. Pins sit on the macro's left edge,
# so the west lane is mirrored (MY) and the east lane is not, and both face
# the scheduler between them. The outer column reaches the logic over the
# inner one on M5 and M6 through the gap between the columns.
set macros       [macros_of $macro_master]
set write_lane   [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *wbuf*]
set reorder_lane [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *reorder*]
if {[llength $write_lane] != 4 || [llength $reorder_lane] != 4} {
  error "expected four write-buffer and four reorder macros, found [llength $write_lane] and [llength $reorder_lane]"
}

set master       [[ord::get_db] findMaster $macro_master]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set lane_height  [expr {2 * [snap_up [expr {$macro_height + $stack_gap}] 2.16]}]
set lane_bottom  [snap_down [expr {$core_margin + ($core_height - $lane_height) / 2}] 2.16]
set lane_top     [snap_up [expr {$lane_bottom + $macro_height + $stack_gap}] 2.16]

set west_outer   $core_left
set west_inner   [expr {$core_left + $macro_width + $lane_gap}]
set east_outer   [expr {$core_right - $macro_width}]
set east_inner   [expr {$east_outer - $lane_gap - $macro_width}]

# The register file pins end 0.024 um short of the macro's own M4 supply
# rails, so each column is moved by a few nm onto the M5 track phase at
# which the router reaches them.
set highest    [expr {$core_right - $macro_width}]
set west_outer [on_pin_phase $west_outer $macro_phase $core_left $highest]
set west_inner [on_pin_phase $west_inner $macro_phase $core_left $highest]
set east_outer [on_pin_phase $east_outer $macro_phase $core_left $highest]
set east_inner [on_pin_phase $east_inner $macro_phase $core_left $highest]

foreach name $write_lane x [list $west_outer $west_outer $west_inner $west_inner] y [list $lane_bottom $lane_top $lane_bottom $lane_top] {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}
foreach name $reorder_lane x [list $east_outer $east_outer $east_inner $east_inner] y [list $lane_bottom $lane_top $lane_bottom $lane_top] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
check_macros

# The macro straps leave few M5 tracks over a register file, so a cell right
# above or below an outer column pulls the wires of its pins across the
# column's end, where global routing overflowed. The core beyond each end of
# an outer column is therefore kept free of cells, and these wires leave
# through the gap. The blockage is hard, because timing repair placed the
# tie cells of an outer column's write mask inside a soft one, and their
# wires overflowed M5 over the column's end.
set core_bottom $core_margin
set core_top    [expr {$core_margin + $core_height}]
set lane_end    [expr {$lane_top + $macro_height}]
# The row-end cells at the core's edge stay outside the blockage.
set edge_cell [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
foreach low [list [expr {$west_outer + $edge_cell}] $east_outer] \
        high [list [expr {$west_outer + $macro_width}] [expr {$east_outer + $macro_width - $edge_cell}]] {
  create_blockage -region [list $low $core_bottom $high $lane_bottom]
  create_blockage -region [list $low $lane_end $high $core_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_low  [expr {$core_left + $pin_inset}]
set pin_high [expr {$core_right - $pin_inset}]
spread_ports_on_edge [ordered_ports $north_pins] $pin_layer [expr {$die_height - 0.096}] $pin_low $pin_high
spread_ports_on_edge [ordered_ports $south_pins] $pin_layer 0.096 $pin_low $pin_high
check_all_ports_placed

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The rows are cut around the macros, across the whole gap between the
# columns of a lane, so that only wires pass there.
set row_cut_x [expr {max($macro_halo, $lane_gap / 2)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_cut_x -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
set report [open $build_dir/floorplan.txt w]
puts $report [format "die          %.3f x %.3f um" $die_width $die_height]
puts $report [format "core         %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area    %.1f um2" $cell_area]
puts $report [format "macro area   %.1f um2" $macro_area]
puts $report [format "utilization  %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "scan flops   %d" $swapped]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "macro        %-48s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_floorplan
