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
# upright over the slices, and the M8 and M9 mesh carries the supply from
# the bumps across the die. M9 holds the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
# The M5 straps of the two nets stand half a pitch apart. As a pair 0.072 um
# apart, their via stacks down to the rails fell into one gcell column every
# 5.4 um, and the strip's east-west routes overflowed in those columns alone.
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing [expr {$strap_pitch / 2 - $m5_strap_width}] \
  -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.224 -pitch $m7_strap_pitch -offset 2.0

# M9 is placed from the bump grid, so that every bump lands on a strap of
# its own net. M8 puts a ground strap right over the south band, whose port
# buffers would otherwise reach M8 only through 10 um of M7. The offsets
# count from the core origin to the first strap of each layer.
lassign [core_origin] core_x core_y
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m8_offset    [expr {fmod(($band_top - $core_y) / 2, $mesh_pitch)}]
set m9_offset    [expr {fmod($bump_x - $core_x, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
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
