# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set rtl_files  $::env(SYNTH_RTL)
set sdc_file   $::env(SYNTH_SDC)
set blackboxes $::env(SYNTH_BLACKBOX)
set resets     $::env(SYNTH_RESETS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only, cell libraries first because the first one sets the time
# unit (ps) and the macro view is in ns.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Flops without a scan twin are barred, so that every register can become an
# SDFH cell after the floorplan. DFFASRHQN stays for the reset synchronizers.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files
set_reset_inputs $resets

# Registers keep their RTL names and polarity for the equivalence check and
# the sign-off comparison against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir constraints $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results               > $out_dir/synth_results.rpt
report_cell_usage -flat      > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
