# ============================================================================
# clock.tcl
# Top clock trunk, root padding, timing and hold repair
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage_corners 4_place
read_sdc constraints/$level.func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# 19 ohm/um, which would make the tree far too deep.
set_wire_rc -clock -layer M5

# scan_en stays free, so that hold repair covers the shift paths too.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Trunk and clusters
# ----------------------------------------------------------------------------
# Each slice's clock pin is a sink that carries the slice's own insertion
# from its timing model, so the top's registers are balanced to the slices'.
# The free-list macros are clocked behind their port clock gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr root_only

# ----------------------------------------------------------------------------
# Root padding
# ----------------------------------------------------------------------------
# Port registers at both levels must arrive in the window of the clock plan
# at the slow corner, because the neighbouring blocks' port flops sit at its
# top on the same tree. A shallow tree is delayed at its root, and aclk is
# padded to the same arrival as clk. The routed tree differs from its
# placement estimate, so the ECO measures again on the extracted design and
# adds padding where it falls short.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set slice_port_mean [slice_port_latency $block_views]
foreach port {clk aclk} {
  set padded [pad_clock_to_arrival $port $clock_pad_cell $port_arrival_target $slice_port_mean \
    {estimate_parasitics -placement}]
  puts "clock $port: $padded pad buffers"
}
detailed_placement

read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_arrivals $build_dir/reports/cts_clock.txt $slice_port_mean

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 5_cts
