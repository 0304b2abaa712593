# ============================================================================
# route.tcl
# Slice detailed route and antenna check
# ============================================================================

source flow/common.tcl
source flow/hbmc_slice/setup.tcl

load_stage_corners 6_1_grt
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $bottom_route_layer \
  -top_routing_layer $top_route_layer -verbose 1
check_route_drc $build_dir/reports/route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so this finds nothing unless the LEF
# changes.
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, see antenna.rpt"
}

save_stage 6_2_route
