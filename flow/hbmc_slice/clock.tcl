# ============================================================================
# clock.tcl
# Slice clock tree, timing and hold repair
# ============================================================================

source flow/common.tcl
source flow/hbmc_slice/setup.tcl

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
# Tree
# ----------------------------------------------------------------------------
# The macro clock pins sit behind their port clock gates, whose clock pins
# are leaves of the register tree like any flop.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr root_only

# ----------------------------------------------------------------------------
# Port register branches
# ----------------------------------------------------------------------------
# The port registers are moved onto leaf nets of their own behind one more
# cell, sized so that they come a fixed offset after the other sinks.
# Latencies set on pins would not do, since the tree builder ignores them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_pins [port_register_clock_pins]
delay_port_branches $port_pins $clock_delay_cells $port_branch_offset $clock_tolerance \
  {estimate_parasitics -placement}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

file mkdir $build_dir/reports
report_clock_arrivals $build_dir/reports/cts_clock_tree.txt
report_clock_skew > $build_dir/reports/cts_skew.txt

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
report_clock_arrivals $build_dir/reports/cts_clock.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 5_cts
