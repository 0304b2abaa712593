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
# port registers are set again here. Their leaf nets are brought up to the
# latest one, each slice clock pin follows them, and each root is padded to
# the target. The clock stage aims low for this, since nothing here can
# make a register earlier.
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
foreach clock {clk aclk} {
  incr padded [level_port_leaves $clock $port_pins $clock_delay_cells $clock_tolerance {}]
}
estimate_eco_nets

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
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_clock_drc.rpt -bottom_routing_layer $bottom_route_layer \
  -top_routing_layer $top_route_layer -verbose 1
check_route_drc $build_dir/reports/eco_clock_drc.rpt

set eco_def  $build_dir/6_3_eco_clock.def
set eco_spef $build_dir/6_3_eco_clock.spef
write_def $eco_def
exec env EXTRACT_DEF=$eco_def EXTRACT_SPEF=$eco_spef {*}$::env(EXTRACT_COMMAND) flow/extract.tcl \
  > $build_dir/extract_6_3_eco_clock.log 2>@1
read_spef $eco_spef
report_clock_arrivals $build_dir/reports/eco_clock_routed.txt $slice_port_flat $slice_internal

# ----------------------------------------------------------------------------
# Port register band on the extraction
# ----------------------------------------------------------------------------
# The band is measured flat, with both levels' netlists and extractions, as
# the flat clock check reads it. Each root is padded by the distance of its
# band's centre below the window's, the edits are routed and extracted
# again, and the band is measured once more.
proc measure_port_bands {name} {
  set netlist $::build_dir/$name.v
  set log     $::build_dir/reports/${name}_bands.txt
  write_verilog -remove_cells {TAPCELL* FILLER*} $netlist
  catch {exec env OWN_CORNER=SS OWN_MODE=func OWN_PARASITICS=routed OWN_SDC_DIR=constraints \
    OWN_SLICE_NETLIST=$::env(SLICE_NETLIST) OWN_SLICE_SPEF=$::env(SLICE_SPEF) \
    OWN_TOP_NETLIST=$netlist OWN_TOP_SPEF=$::build_dir/$name.spef \
    {*}$::env(MEASURE_COMMAND) checks/own/flat_clock.tcl > $log 2>@1}
  set bands {}
  set report [open $log]
  foreach line [split [read $report] \n] {
    if {[regexp {port_window/(\w+)/SS +([\d.]+) to ([\d.]+) ps} $line -> clock low high]} {
      dict set bands $clock [list $low $high]
    }
  }
  close $report
  foreach clock {clk aclk} {
    if {![dict exists $bands $clock]} {
      error "no port register band of $clock in $log"
    }
    puts [format "%s: %s port registers at %.1f to %.1f ps" $name $clock {*}[dict get $bands $clock]]
  }
  return $bands
}

global_route -start_incremental
set window_centre [expr {($port_window_low + $port_window_high) / 2.0}]
set bands   [measure_port_bands 6_3_eco_clock]
set shifted 0
foreach port {clk aclk} {
  lassign [dict get $bands $port] low high
  set shift [expr {$window_centre - ($low + $high) / 2.0}]
  if {$shift > $clock_tolerance} {
    set reached [port_register_mean $port $port_pins $slice_port_flat]
    incr shifted [pad_clock_to_arrival $port $clock_delay_cells [expr {$reached + $shift}] $clock_tolerance \
      $port_pins $slice_port_flat estimate_eco_nets]
  }
}
incr padded $shifted

if {$shifted} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_clock_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
  check_route_drc $build_dir/reports/eco_clock_drc.rpt
  set eco_def  $build_dir/6_3_eco_band.def
  set eco_spef $build_dir/6_3_eco_band.spef
  write_def $eco_def
  exec env EXTRACT_DEF=$eco_def EXTRACT_SPEF=$eco_spef {*}$::env(EXTRACT_COMMAND) flow/extract.tcl \
    > $build_dir/extract_6_3_eco_band.log 2>@1
  read_spef $eco_spef
  measure_port_bands 6_3_eco_band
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
