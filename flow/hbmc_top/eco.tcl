# ============================================================================
# eco.tcl
# Clock padding and timing ECO on the routed top
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage_corners 6_2_route
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_spef $build_dir/6_2_route.spef
set slice_port_mean [slice_port_latency $block_views]
file mkdir $build_dir/reports
report_clock_arrivals $build_dir/reports/eco_clock_before.txt $slice_port_mean
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Root padding
# ----------------------------------------------------------------------------
# The tree was padded on placement estimates. Any padding still missing is
# added here on extracted wires, right behind each clock port, so every
# register moves by the same amount.
global_route -start_incremental
set padded 0
foreach port {clk aclk} {
  incr padded [pad_clock_to_arrival $port $clock_pad_cell $port_arrival_target $slice_port_mean {}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells are added or resized only where a check fails, and only the nets
# that they touch are routed again. Slew is repaired first, and only if the
# extracted design misses it: on the estimates of the incremental route,
# repair_design buffered long nets that met their limits, and cost the free
# lists' macro read paths 80 ps.
set slew_misses [sta::max_slew_violation_count]
puts "routed: $slew_misses slew misses"
if {$padded || $slew_misses || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $eco_hold_margin} {
  if {$slew_misses} {
    repair_design
  }
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
  check_route_drc $build_dir/reports/eco_drc.rpt
  estimate_parasitics -global_routing
} else {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
report_clock_arrivals $build_dir/reports/eco_clock_after.txt $slice_port_mean
puts [format "after the ECO, on route estimates: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
check_placement -verbose
save_stage 6_3_eco
