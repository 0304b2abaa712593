# ============================================================================
# clock.tcl
# Top clock trunk, port register branches and repair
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
# Port register branches
# ----------------------------------------------------------------------------
# The top's own port registers get branches of their own, as in the slice.
# Most of them sit behind the clock gates of the write crossbar entries and
# the read port stages, which take the branch at their own clock pins.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_pins [port_register_clock_pins]
set own_pins {}
foreach pin $port_pins {
  if {![is_block_pin $pin]} {
    lappend own_pins $pin
  }
}
delay_port_branches $own_pins $clock_delay_cells $port_branch_offset $clock_tolerance \
  {estimate_parasitics -placement}

# ----------------------------------------------------------------------------
# Slice clock pins and root
# ----------------------------------------------------------------------------
# The slice's own clock report gives the latency of its port registers and
# of its other sinks. Each slice clock pin is delayed until its port
# registers meet the top's own, and then each root is padded until all port
# registers reach a target below the window. The routed tree strays from
# its placement estimate by branch, so the ECO sets the port registers
# again on the extracted design.
set slice_port     [block_clock_mean $block_views "port registers"]
set slice_internal [block_clock_mean $block_views internal]
puts "slice latency: port registers $slice_port ps, other sinks $slice_internal ps"

set aligned [align_block_clocks clk $port_pins $clock_delay_cells $clock_tolerance $slice_port \
  {estimate_parasitics -placement}]
puts "slice clock pins: $aligned buffers"

foreach port {clk aclk} {
  set padded [pad_clock_to_arrival $port $clock_delay_cells $port_arrival_placed $clock_tolerance $port_pins \
    $slice_port {estimate_parasitics -placement}]
  puts "clock $port: $padded pad buffers"
}
detailed_placement

read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_arrivals $build_dir/reports/cts_clock_tree.txt $slice_port $slice_internal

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
report_clock_arrivals $build_dir/reports/cts_clock.txt $slice_port $slice_internal
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 5_cts
