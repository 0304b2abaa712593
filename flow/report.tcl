# ============================================================================
# report.tcl
# Placed timing and size of one level
# ============================================================================

source flow/common.tcl

set mode $::env(MODE)
load_stage 4_place SS
read_sdc constraints/$level.$mode.sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Size and flavours
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set fixed_area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Logic depth counts the cells that a path passes, port buffers included.
proc path_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  if {![get_property [get_property $path_end startpoint] is_port]} {
    incr depth -1
  }
  return $depth
}

# Largest fan-out of a net in the scan enable tree of buffers and inverters
proc scan_enable_fanout {} {
  set largest 0
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set largest [expr {max($largest, [llength $loads])}]
      foreach iterm $loads {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $largest
}

set summary [open $report_dir/place_${mode}_summary.txt w]
puts $summary "level $level, mode $mode, SS corner, placement parasitics, ideal clocks"
puts $summary [format "  cells          %d" $cells]
puts $summary [format "  cell area      %.1f um2" $cell_area]
puts $summary [format "  utilization    %.1f %%" [expr {100 * ($cell_area + $fixed_area) / $core_area}]]
puts $summary [format "  flavours       RVT %d, LVT %d, SLVT %d (SLVT %.1f %%)" \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
  [expr {100.0 * [dict get $flavours SL] / max(1, $cells)}]]
puts $summary [format "  scan_en fanout %d at most" [scan_enable_fanout]]
puts $summary [format "  setup WNS      %.1f ps" [worst_slack -max]]
puts $summary [format "  setup TNS      %.1f ps" [total_negative_slack -max]]
puts $summary [format "  hold WNS       %.1f ps" [worst_slack -min]]
puts $summary "  worst paths (slack ps, depth, start -> end)"
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  puts $summary [format "    %8.1f %3d  %s -> %s" [get_property $path_end slack] [path_depth $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/place_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_${mode}_electrical.rpt
