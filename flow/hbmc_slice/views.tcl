# ============================================================================
# views.tcl
# Slice abstract and timing models for the top
# ============================================================================

source flow/common.tcl

set view $::env(VIEW)

if {$view eq "lef"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  load_stage 4_place SS
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

} else {

  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------
  # The model is written without the port drivers of the SDC, because the
  # writer would count the clock pin's driver into every arc and the top
  # drives that pin itself.
  load_stage 4_place $view
  proc set_driving_cell {args} {}
  read_sdc constraints/$level.func.sdc
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
}
