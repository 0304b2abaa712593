# ============================================================================
# pdn.tcl
# Top power grid from M1 to M9
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage 2_floorplan SS

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the cells of the strip and the band. M7 runs
# upright over the slices, and M8 and M9 carry the supply across the die
# and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.224 -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing 1.6 -pitch $top_strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider via spacing above M6 than the grid tool draws by
# default, so the cut pitch is given on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Free-list register files have their rails on M4 under the M5 straps. The
# halo stays within the rows that the taps left around them.
define_pdn_grid -name lists -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $slice_halo_y $macro_halo $slice_halo_y]
add_pdn_connect -grid lists -layers {M4 M5}

# Slices are joined only by vias from the M7 straps down to their M6 pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $block_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supplies

save_stage 3_pdn
