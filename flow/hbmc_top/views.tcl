# ============================================================================
# views.tcl
# Top abstract and timing models for hand-off
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

set view $::env(VIEW)

if {$view eq "lef"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  load_stage 6_final SS
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef

} else {

  # --------------------------------------------------------------------------
  # Timing model of one corner
  # --------------------------------------------------------------------------
  # The model is written without the port drivers of the SDC, because the
  # writer would count the clock pin's driver into every arc and the chip
  # drives that pin itself.
  load_stage 6_final $view
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $build_dir/${level}_$view.lib
  if {$view eq "SS"} {
    write_sdc $build_dir/$level.sdc
  }

  # The clock report is made with the clock pins' drivers of the SDC, which
  # the model leaves out and which add about 12 ps to every sink.
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  report_clock_arrivals $build_dir/${level}_clock_$view.txt [block_clock_mean $block_views "port registers" $view] \
    [block_clock_mean $block_views internal $view]
}
