# ============================================================================
# eco.tcl
# Port register clock and timing ECO on the routed top
# ============================================================================

source flow/common.tcl
source flow/hbmc_top/setup.tcl

load_stage_corners 6_2_route
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $kit_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_repair_cells

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_spef $build_dir/6_2_route.spef
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Port registers on extracted wires
# ----------------------------------------------------------------------------
# The placement estimates of the clock stage read 50 to 100 ps less than
# the routed tree with the clock port drivers of the SDC, by branch, so the
# port registers are set again here. Each slice clock pin follows the
# top's own port registers, and each root is padded to the target. The
# clock stage aims low for this, since nothing here can make a register
# earlier. The top's leaf nets are not levelled: delay cells set on these
# estimates landed 10 to 14 ps late once extracted on L18a and set the
# band's top.
set slice_port     [block_clock_mean $block_views "port registers"]
set slice_internal [block_clock_mean $block_views internal]
file mkdir $build_dir/reports
report_clock_arrivals $build_dir/reports/eco_clock_before.txt $slice_port $slice_internal

# The SPEF holds no wire of the ECO's own nets. Those nets take placement
# estimates after each step, with clock wires priced on M5 as in the clock
# stage, and every other net keeps its extracted wires.
set_wire_rc -clock -layer M5
set eco_spef $build_dir/6_2_route.spef
proc estimate_eco_nets {} {
  estimate_parasitics -placement
  read_spef $::eco_spef
}

# Sign-off bounds the slew at clock pins to 60 ps at the typical corner,
# about 92 ps at the slow one, where this stage times. On L14 the weakest
# delay cell drove leaf nets of 20 to 24 port registers at up to 73 ps
# typical, so delay cells are held to 80 ps at the slow corner.
set clock_slew_limit 80

global_route -start_incremental
set port_pins [port_register_clock_pins]
set padded 0

# The slice's clock report times its clock pin with the SDC's driver. In
# the flat design the top's tree drives that pin, and the slice's dfi
# registers, the ones that the flat check counts, arrive earlier than that
# report's port registers. On L13 they lay 11 to 12 ps earlier (mean 580.5
# ps in the flat check, 578.0 ps as estimated here with 15 ps), so the
# slice pins are set with an offset of 11 ps.
set slice_port_flat [expr {$slice_port - 11}]
incr padded [align_block_clocks clk $port_pins $clock_delay_cells $clock_tolerance $slice_port_flat {}]
estimate_eco_nets

# The estimates count the old wires of every cut leaf net as well as the
# new ones, and they have read the port registers from 3 ps earlier to 13 ps
# later than the extraction of the routed ECO, by clock and layout. The
# roots are therefore padded short of the target here, and set on the
# extracted band below.
foreach port {clk aclk} {
  incr padded [pad_clock_to_arrival $port $clock_delay_cells [expr {$port_arrival_target - $port_aim_guard}] \
    $clock_tolerance $port_pins $slice_port_flat estimate_eco_nets]
}
report_clock_arrivals $build_dir/reports/eco_clock_set.txt $slice_port_flat $slice_internal

# ----------------------------------------------------------------------------
# Extraction of the clock edits
# ----------------------------------------------------------------------------
# The edits are routed and extracted as the final stage is, so that the
# clock report shows what the flat check will see and hold repair works on
# the routed clock.
proc route_and_extract {name} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/eco_clock_drc.rpt -bottom_routing_layer $::bottom_route_layer \
    -top_routing_layer $::top_route_layer -verbose 1
  check_route_drc $::build_dir/reports/eco_clock_drc.rpt
  set def $::build_dir/$name.def
  set ::eco_spef $::build_dir/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$::eco_spef {*}$::env(EXTRACT_COMMAND) flow/extract.tcl \
    > $::build_dir/extract_$name.log 2>@1
  read_spef $::eco_spef
}

route_and_extract 6_3_eco_clock
report_clock_arrivals $build_dir/reports/eco_clock_routed.txt $slice_port_flat $slice_internal

# ----------------------------------------------------------------------------
# Port register band on the extraction
# ----------------------------------------------------------------------------
# The port registers are measured flat, with both levels' netlists and
# extractions, and found as the flat clock check finds them. Each group is
# the top's own or one slice's, with its count, least, mean and latest
# arrival.
proc measure_port_groups {name} {
  set netlist $::build_dir/$name.v
  set log     $::build_dir/reports/${name}_bands.txt
  write_verilog -remove_cells {TAPCELL* FILLER*} $netlist
  catch {exec env OWN_CORNER=SS OWN_MODE=func OWN_PARASITICS=routed OWN_SDC_DIR=constraints \
    OWN_SLICE_NETLIST=$::env(SLICE_NETLIST) OWN_SLICE_SPEF=$::env(SLICE_SPEF) \
    OWN_TOP_NETLIST=$netlist OWN_TOP_SPEF=$::build_dir/$name.spef \
    {*}$::env(MEASURE_COMMAND) flow/hbmc_top/port_groups.tcl > $log 2>@1}
  set groups {}
  set report [open $log]
  foreach line [split [read $report] \n] {
    if {[lindex $line 0] eq "port_group" && [llength $line] == 7} {
      lassign $line -> clock group count low average high
      dict set groups $clock $group [list $count $low $average $high]
    }
  }
  close $report
  foreach clock {clk aclk} {
    if {![dict exists $groups $clock top]} {
      error "no port registers of $clock in $log"
    }
    lassign [port_band $groups $clock] low high
    puts [format "%s: %s port registers at %.1f to %.1f ps" $name $clock $low $high]
    dict for {group figures} [dict get $groups $clock] {
      puts [format "%s: %s %s, %d registers at %.1f to %.1f ps, mean %.1f ps" $name $clock $group \
        [lindex $figures 0] [lindex $figures 1] [lindex $figures 3] [lindex $figures 2]]
    }
  }
  return $groups
}

proc port_band {groups clock} {
  set lows  [lmap figures [dict values [dict get $groups $clock]] {lindex $figures 1}]
  set highs [lmap figures [dict values [dict get $groups $clock]] {lindex $figures 3}]
  list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]
}

# The slice's own report times its clock pin with the SDC's driver, so its
# dfi registers lie a distance below that report which differs by slice and
# layout. Each slice clock pin is therefore delayed by the flat distance of
# its dfi registers below the mean of the top's port registers, the most
# distant first. One delay cell moves a slice by about 15 ps, more than the
# distance of most slices, so a cell is kept only if the band of all port
# registers, with the slice's group moved by the cell's delay, comes out
# narrower. On L19 a cell at slice 3, 9.7 ps below, widened the band from
# 25.1 to 26.1 ps.
proc port_band_width {ranges} {
  set lows  [lmap range [dict values $ranges] {lindex $range 0}]
  set highs [lmap range [dict values $ranges] {lindex $range 1}]
  expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}
}

global_route -start_incremental
set groups [measure_port_groups 6_3_eco_clock]
set top_flat [lindex [dict get $groups clk top] 2]
set ranges {}
dict for {group figures} [dict get $groups clk] {
  dict set ranges $group [list [lindex $figures 1] [lindex $figures 3]]
}
set slice_pins {}
foreach pin $port_pins {
  if {[is_block_pin $pin]} {
    set slice [get_full_name [get_property $pin instance]]
    lappend slice_pins [list [expr {$top_flat - [lindex [dict get $groups clk $slice] 2]}] $slice $pin]
  }
}
set slice_buffers {}
foreach entry [lsort -real -decreasing -index 0 $slice_pins] {
  lassign $entry distance slice pin
  set buffers {}
  set delay 0.0
  if {$distance > $clock_tolerance} {
    set before [clock_arrival $pin]
    set buffers [delay_clock_loads [list $pin] [list $pin] $clock_delay_cells \
      [expr {$before + $distance}] $clock_tolerance 0 estimate_eco_nets block_clock]
    set delay [expr {[clock_arrival $pin] - $before}]
  }
  if {[llength $buffers]} {
    lassign [dict get $ranges $slice] low high
    set trial [dict replace $ranges $slice [list [expr {$low + $delay}] [expr {$high + $delay}]]]
    if {[port_band_width $trial] < [port_band_width $ranges]} {
      set ranges $trial
      lappend slice_buffers {*}$buffers
    } else {
      foreach buffer $buffers {
        remove_buffers $buffer
      }
      estimate_eco_nets
      set buffers {}
    }
  }
  puts [format "clock clk: %s dfi registers %.1f ps below the top's, %d buffers of %.1f ps" $slice $distance \
    [llength $buffers] $delay]
}
if {[llength $slice_buffers]} {
  set_dont_touch $slice_buffers
  incr padded [llength $slice_buffers]
  route_and_extract 6_3_eco_level
  set groups [measure_port_groups 6_3_eco_level]
  global_route -start_incremental
}

# Each root is then padded by the distance of its band's centre below the
# window's, but never so far that the latest register passes the window's
# top less the guard, since the insertion cap binds and the floor does not.
# A root buffer moves the band by about 15 ps, so a root is padded only
# where it has that much room, and the band otherwise stays below the
# window's floor. On L19 the room was 9.6 ps, and one buffer of 15 ps took
# the latest register to 593.5 ps.
set port_pad_step 15
set window_centre [expr {($port_window_low + $port_window_high) / 2.0}]
set shifted 0
foreach port {clk aclk} {
  lassign [port_band $groups $port] low high
  set room  [expr {$port_window_high - $port_band_guard - $high}]
  set shift [expr {min($window_centre - ($low + $high) / 2.0, $room)}]
  if {$shift > $clock_tolerance && $room >= $port_pad_step} {
    set reached [port_register_mean $port $port_pins $slice_port_flat]
    incr shifted [pad_clock_to_arrival $port $clock_delay_cells [expr {$reached + $shift}] $clock_tolerance \
      $port_pins $slice_port_flat estimate_eco_nets]
  } elseif {$shift > $clock_tolerance} {
    puts [format "clock %s: not padded, %.1f ps of room below the cap" $port $room]
  }
}
incr padded $shifted

if {$shifted} {
  route_and_extract 6_3_eco_band
  measure_port_groups 6_3_eco_band
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells are added or resized only where a check fails, and only the nets
# that they touch are routed again. Slew is repaired first, and only if the
# extracted design misses it: on the estimates of the incremental route,
# repair_design buffered long nets that met their limits, and cost the free
# lists' macro read paths 80 ps.
set slew_misses [sta::max_slew_violation_count]
puts "routed: $slew_misses slew misses"
if {$padded || $slew_misses || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $eco_hold_margin} {
  if {$slew_misses} {
    repair_design
  }
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
  check_route_drc $build_dir/reports/eco_drc.rpt
  estimate_parasitics -global_routing
} else {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
report_clock_arrivals $build_dir/reports/eco_clock_after.txt $slice_port_flat $slice_internal
puts [format "after the ECO, on route estimates: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns -digits 1
check_placement -verbose
save_stage 6_3_eco
