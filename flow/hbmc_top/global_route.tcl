# ============================================================================
# global_route.tcl
# Top global route and repair on routed estimates
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage_corners 5_cts
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_repair_cells

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The route must end without overflow, or the stage fails here. A report
# of an earlier run is removed first, since the router writes none when
# nothing overflows.
file mkdir $build_dir/reports
set congestion_report $build_dir/reports/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
check_route_overflow $congestion_report $route_overflow_allowed
estimate_parasitics -global_routing

puts "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
set routed_names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_design

# Trunk buffers out of the lowest rows
# The lifted buffers are legalized and their nets routed again before
# repair goes on. Repair otherwise finds the strip full around them and
# moves buffers into the south band, from where legalization later throws
# them 100 um back up.
puts "lifted [lift_trunk_buffers $routed_names] trunk buffers"
detailed_placement
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental route keeps the routes of untouched nets, and it has left
# a track or two of overflow beside the macros where a full route found
# none. The repaired design is therefore routed once more in full.
global_route -congestion_report_file $congestion_report -verbose
check_route_overflow $congestion_report $route_overflow_allowed
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
puts "global route, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/grt_hold.rpt

check_placement -verbose
save_stage 6_1_grt
