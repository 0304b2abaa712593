# ============================================================================
# layout_picture.tcl
# Small picture of a placed or routed level
# ============================================================================

# Inputs from the environment: the DEF to draw and the PNG to write
set def_file   $::env(PICTURE_DEF)
set png_file   $::env(PICTURE_PNG)
set width_px   [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# The supply mesh above M6 covers the die, so it is left out of the picture
# and the cells, macros and slices show through.
set hidden {}
foreach layer {M7 V7 M8 V8 M9 V9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $width_px {*}$hidden $png_file
