# ============================================================================
# floorplan.tcl
# Top outline, slices, macros, pins, taps and scan flops
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/hbmc_top/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
read_views SS
read_verilog $build_dir/synth.v
link_design $level

set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four slices stand side by side along the PHY edge with plain channels
# between them. The die is three times as wide as it is high, and what is
# left above the slices is the north strip of the top logic.
set slice_master [[ord::get_db] findMaster $block_master]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slice_pitch  [snap_up [expr {$slice_width + $channel}] 0.432]
set slice_left   [snap_up $core_margin 0.432]
set die_width    [snap_up [expr {2 * $slice_left + 3 * $slice_pitch + $slice_width}] 0.432]
set die_height   [expr {round($die_width / $aspect / 2.16) * 2.16}]
set core_left    $core_margin
set core_right   [expr {$die_width - $core_margin}]
set core_top     [expr {$die_height - $core_margin}]
set slice_top    [expr {$band_top + $slice_height}]
set strip_height [expr {$core_top - $slice_top}]

# The outline was fixed at RTL freeze, so a change of the slice or of the
# channels that would move it stops the flow here.
if {abs($die_width - $fixed_die_width) > 0.0005 || abs($die_height - $fixed_die_height) > 0.0005} {
  error [format "die %.3f x %.3f um is not the fixed outline %.3f x %.3f um" \
    $die_width $die_height $fixed_die_width $fixed_die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Free-list macros
# ----------------------------------------------------------------------------
# Two at each end of the north strip, over the outer halves of slices 0 and
# 3, to keep the strip's middle free for the traffic to the slices. Each pair
# is two columns with the pins facing the strip's middle, each moved by a few
# nm to the M5 track phase at which the router reaches their pins.
set lists [macros_of $macro_master]
if {[llength $lists] != 4} {
  error "expected four free-list macros, found [llength $lists]"
}
set macro      [[ord::get_db] findMaster $macro_master]
set list_width [microns [$macro getWidth]]
set list_y     [snap_down [expr {$slice_top + ($strip_height - [microns [$macro getHeight]]) / 2}] 2.16]
set list_x {}
set highest [expr {$core_right - $list_width}]
foreach x [list $core_left [expr {$core_left + $list_width + $lane_gap}] \
             [expr {$core_right - 2 * $list_width - $lane_gap}] $highest] {
  lappend list_x [on_pin_phase $x $macro_phase $core_left $highest]
}
foreach inst $lists x $list_x orientation {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location [list $x $list_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Their own halo is cut out of the rows before the slices are placed,
# because the taps below cut rows with the slices' halo, which is narrower
# in height.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# PC0 is the westmost. All four stand R0, so one abstract serves them all,
# and on a multiple of the M5 pitch, so their pins stay on the top's tracks.
set slices [macros_of $block_master]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set index 0
foreach inst $slices {
  place_macro -macro_name [$inst getName] -location [list [expr {$slice_left + $index * $slice_pitch}] $band_top] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each dfiN_ port stands right under the slice pin that it feeds, so the
# bump order of every pseudo-channel carries over from the slice.
set block [ord::get_db_block]
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![string match dfi_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      place_pin -pin_name [$bterm getName] -layer $edge_layer -location [list [microns $x] 0.096] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

set north_ports [concat [ordered_ports $north_west_pins] [ordered_ports $north_middle_pins] \
  [ordered_ports $north_east_pins]]
spread_ports_on_edge $north_ports $edge_layer [expr {$die_height - 0.096}] \
  [expr {$core_left + $pin_inset}] [expr {$core_right - $pin_inset}]
spread_ports_on_side [ordered_ports $west_pins] $side_layer 0.096 \
  [expr {$slice_top + $pin_inset}] [expr {$core_top - $pin_inset}]
check_all_ports_placed

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The horizontal halo is over half a channel, so no row is left between two
# slices and the channels carry only wires and the grid. The south band keeps
# its rows under the slices.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo_x -halo_width_y $slice_halo_y

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
lassign [cell_areas] cell_area macro_area
set band_area  [expr {($core_right - $core_left) * ($band_top - $core_margin)}]
set strip_area [expr {($core_right - $core_left) * $strip_height}]
set list_area  [expr {4 * $list_width * [microns [$macro getHeight]]}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "slice          %.3f x %.3f um at a pitch of %.3f um" $slice_width $slice_height $slice_pitch]
puts $report [format "channel        %.3f um" [expr {$slice_pitch - $slice_width}]]
puts $report [format "north strip    %.3f um high" $strip_height]
puts $report [format "south band     %.3f um high" [expr {$band_top - $core_margin}]]
puts $report [format "cell area      %.1f um2" $cell_area]
puts $report [format "utilization    %.1f %% of strip and band" [expr {100 * ($cell_area + $list_area) / ($strip_area + $band_area)}]]
puts $report [format "scan flops     %d" $swapped]
foreach inst [concat $slices $lists] {
  set box [$inst getBBox]
  puts $report [format "macro          %-40s %s %.3f %.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $report

save_stage 2_floorplan
