# ============================================================================
# place.tcl
# Slice global placement, scan stitching and repair
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/hbmc_slice/setup.tcl

load_stage 3_pdn SS
read_sdc constraints/$level.func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

# scan_en is left free here, so that its fan-out gets a buffer tree and its
# port a buffer. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
foreach chain [stitch_scan_chains $scan_chains] {
  puts "scan chain [lindex $chain 0] -> [lindex $chain 1]: [lindex $chain 2] flops"
}

# ----------------------------------------------------------------------------
# Port buffers and second placement
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $port_buffer
global_placement -density $place_density -incremental -timing_driven

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_supplies
check_macros
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
check_constraints

save_stage 4_place
write_verilog -remove_cells {TAPCELL*} $build_dir/4_place.v
