# ============================================================================
# eco.tcl
# Timing ECO on the routed slice
# ============================================================================

source flow/common.tcl
source flow/hbmc_slice/setup.tcl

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
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells are added or resized only where a check fails, and only the nets
# that they touch are routed again.
if {$setup_before < 0 || $hold_before < $eco_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
  check_route_drc $build_dir/reports/eco_drc.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
puts [format "after the ECO, on route estimates: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
check_placement -verbose
save_stage 6_3_eco
