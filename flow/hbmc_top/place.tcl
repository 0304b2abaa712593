# ============================================================================
# place.tcl
# Top global placement, scan stitching and repair
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/hbmc_top/setup.tcl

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
# The south band lies under the slices, so a cell there reaches the strip
# only over them on M7. It is kept free until its port buffers are in.
set core          [[ord::get_db_block] getCoreArea]
set band_box      [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] $band_top]
set band_blockage [create_blockage -region $band_box]

# Each slice's two gather stages, 512 flops, stand right above its read data
# pins, and their outputs fan out to the sixteen beats of its slots. Packed
# there, they left the strip's east-west routes short of tracks, so they
# are padded.
set_placement_padding -left $stage_padding -right $stage_padding -instances [get_cells u_rd_gather.g_stage*]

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
# The dfiN_ buffers land in the south band, between each port and the slice
# pin right above it.
odb::dbBlockage_destroy $band_blockage
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# South band, port buffers only
set band_region [odb::dbRegion_create [ord::get_db_block] south_band]
odb::dbBox_create $band_region {*}[lmap value $band_box {dbu $value}]
set band_group [odb::dbGroup_create $band_region south_band]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [microns [[$bterm getBBox] yMax]] > $band_top} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      $band_region addInst $inst
      $band_group addInst $inst
    }
  }
}
puts "south band: [llength [$band_group getInsts]] port buffers"
global_placement -density $place_density -incremental -timing_driven

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set placed_names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Trunk buffers out of the lowest rows
puts "lifted [lift_trunk_buffers $placed_names] trunk buffers"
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
