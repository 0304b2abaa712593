# ============================================================================
# flat_timing.tcl
# Flat setup and hold of one mode and corner
# ============================================================================

source checks/own/flat_design.tcl

set mode $::env(OWN_MODE)
load_flat_design $mode
puts "flat timing, mode $mode, corner $corner, [parasitics_note]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set item  $check/$mode/$corner
  report [expr {$worst >= 0}] $item/wns [format "%.1f ps" $worst] "at least 0 ps"
  report [expr {$total >= 0}] $item/tns [format "%.1f ps" $total] "at least 0 ps"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "      %-3s %8.1f ps  %s -> %s" $delay [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

finish
