# ============================================================================
# final.tcl
# Top fill, checks and final database
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage 6_3_eco SS

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/6_final.v
