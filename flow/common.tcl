# ============================================================================
# common.tcl
# Shared procedures of the layout scripts
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir   $::env(KIT_DIR)

# ----------------------------------------------------------------------------
# Kit and views
# ----------------------------------------------------------------------------
# A level that holds hardened blocks names their views in block_views.
proc read_views {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {[info exists ::block_views]} {
    read_lef $::block_views.lef
  }
  read_libraries $corner
}

proc read_libraries {corner} {
  set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
  foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  if {[info exists ::block_views]} {
    read_liberty ${::block_views}_$corner.lib
  }
}

# Cells that repair may pick. Scan flops and clock gates are in the design
# by now and may be resized.
proc set_repair_cells {} {
  set barred {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni {SDF* ICG*}} {
      lappend barred $pattern
    }
  }
  lappend barred SDFL*
  set_dont_use $barred
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {name corner} {
  read_libraries $corner
  read_db $::build_dir/$name.odb
}

# Slow and fast corners in one session, so that repairs see setup and hold
# together
proc load_stage_corners {name} {
  define_corners SS FF
  foreach corner {SS FF} {
    set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $corner]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::block_views]} {
      read_liberty -corner $corner ${::block_views}_$corner.lib
    }
  }
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of the standard cells and of the macros in the netlist, in um2
proc cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $macros
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

# The register file pins end 0.024 um short of the macro's own M4 supply
# rails. The router reaches all of them without a spacing fault only where
# the macro's origin lies 0.032 um past an M5 track, in either orientation,
# and leaves several hundred faults at the pins elsewhere. This gives the
# position on that phase nearest to x within low and high.
proc on_pin_phase {x phase low high} {
  set below [expr {floor(($x - $phase) / 0.048 + 1e-9) * 0.048 + $phase}]
  set above [expr {$below + 0.048}]
  if {$below < $low - 1e-9 || ($above <= $high + 1e-9 && $above - $x < $x - $below)} {
    return $above
  }
  return $below
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Ports in the given order of base names, bus bits from the lowest up
proc ordered_ports {bases} {
  set by_base {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> base
    dict lappend by_base $base $name
  }
  set ordered {}
  foreach base $bases {
    if {![dict exists $by_base $base]} {
      error "no port named $base"
    }
    lappend ordered {*}[lsort -dictionary [dict get $by_base $base]]
  }
  return $ordered
}

# Spread ports evenly along a horizontal edge, on the tracks of a vertical
# layer, in the order given
proc spread_ports_on_edge {ports layer y x_low x_high} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($x_high - $x_low) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set x [snap_down [expr {$x_low + $index * $step}] 0.048]
    place_pin -pin_name $port -layer $layer -location [list [expr {$x + 0.012}] $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

# The same along a vertical edge, on a horizontal layer
proc spread_ports_on_side {ports layer x y_low y_high} {
  set count [llength $ports]
  set step [expr {$count > 1 ? ($y_high - $y_low) / ($count - 1) : 0.0}]
  set index 0
  foreach port $ports {
    set y [snap_down [expr {$y_low + $index * $step}] 0.048]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$y + 0.012}]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}

proc check_all_ports_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin"
    }
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The grid generator draws an M4-M5 via's M4 plate over the whole crossing.
# On the register files' M4 rails, 0.096 um tall, that plate is four times
# the layer's least width, a height that the deck's rule M4.W.3 bars (no
# even multiple of the least width). Each such via is redefined with one
# row of the same cuts and its M4 plate one least width shorter, centred on
# the cuts; every reference to it follows, since the name stays.
proc trim_m4_via_plates {} {
  set block [ord::get_db_block]
  set least [[[ord::get_db_tech] findLayer M4] getWidth]
  set count 0
  foreach via [$block getVias] {
    if {[$via hasParams]} {
      continue
    }
    set plate ""
    set top ""
    set cuts {}
    foreach box [$via getBoxes] {
      switch [[$box getTechLayer] getName] {
        M4 { set plate $box }
        M5 { set top $box }
        V4 { lappend cuts $box }
      }
    }
    if {$plate eq "" || $top eq "" || [llength $cuts] == 0} {
      continue
    }
    set height [expr {[$plate yMax] - [$plate yMin]}]
    if {$height % (2 * $least) != 0} {
      continue
    }
    set first [lindex $cuts 0]
    set xs {}
    foreach cut $cuts {
      if {[$cut yMin] != [$first yMin]} {
        error "via [$via getName] has cuts in more than one row"
      }
      lappend xs [$cut xMin]
    }
    set xs [lsort -integer $xs]
    set cut_w [expr {[$first xMax] - [$first xMin]}]
    set cut_h [expr {[$first yMax] - [$first yMin]}]
    set pitch [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : $cut_w}]
    set span [expr {[lindex $xs end] + $cut_w - [lindex $xs 0]}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$plate getTechLayer]
    $params setCutLayer [$first getTechLayer]
    $params setTopLayer [$top getTechLayer]
    $params setXCutSize $cut_w
    $params setYCutSize $cut_h
    $params setXCutSpacing [expr {$pitch - $cut_w}]
    $params setYCutSpacing 0
    $params setNumCutRows 1
    $params setNumCutCols [llength $xs]
    $params setXBottomEnclosure [expr {([$plate xMax] - [$plate xMin] - $span) / 2}]
    $params setYBottomEnclosure [expr {($height - $least - $cut_h) / 2}]
    $params setXTopEnclosure [expr {([$top xMax] - [$top xMin] - $span) / 2}]
    $params setYTopEnclosure [expr {([$top yMax] - [$top yMin] - $cut_h) / 2}]
    $via setViaParams $params
    incr count
  }
  puts "M4 plate trimmed in $count via definitions"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every instance has both supplies connected, and each supply net is one
# piece that reaches the block's pins.
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Nothing may be left unconstrained, unclocked or looped. The full list goes
# to a report, and each kind of problem found stops the stage.
proc check_constraints {} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set report [open $::build_dir/check_setup.rpt w]
  puts $report $text
  close $report
  set problems [lsearch -all -inline -regexp [split $text "\n"] {^Warning: There (is|are) }]
  if {[llength $problems]} {
    puts [join $problems "\n"]
    error "check_setup found problems, see check_setup.rpt"
  }
}

# Global routing in this flow accepts edges over their adjusted capacity
# while raw tracks are left, and detailed routing then runs into them. The
# stage therefore sums the overflow of the congestion report itself, which
# holds one entry per gcell edge over capacity, and stops on more than the
# level allows.
proc check_route_overflow {report_file {allowed 0}} {
  set overflow 0
  set edges 0
  if {[file exists $report_file]} {
    set file [open $report_file]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
        incr edges
      }
    }
    close $file
  }
  puts "global route overflow: $overflow tracks on $edges gcell edges"
  if {$overflow > $allowed} {
    error "global route leaves $overflow tracks over capacity (allowed $allowed), see [file tail $report_file]"
  }
}

# The detailed router ends its run with whatever violations it could not
# repair and writes them to its report, so the stage counts them there.
proc check_route_drc {report_file} {
  if {![file exists $report_file]} {
    error "no detailed route report [file tail $report_file]"
  }
  set file [open $report_file]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "detailed route violations: $violations"
  if {$violations > 0} {
    error "detailed routing leaves $violations violations, see [file tail $report_file]"
  }
}

# Macros lie inside the core, on the manufacturing grid, and apart.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro [$inst getName] is not fixed"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros [$inst getName] and $other overlap"
      }
    }
    lappend boxes [$inst getName] $corners
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock pins of the register files are taken off the net before the tree is
# built and returned afterwards, so that the tree builder does not give them
# a macro tree of their own.
proc detach_macro_clocks {master_name pins} {
  set detached {}
  foreach inst [macros_of $master_name] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        lappend detached [list $iterm $net]
      }
    }
  }
  return $detached
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# net that feeds the leaf buffer of the nearest register, so the macro is
# clocked at the depth of the flops around it. A leaf buffer would slow its
# registers down under the 25 fF of each macro clock pin.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
  set by_macro {}
  foreach entry $detached {
    lassign $entry iterm root_net
    dict lappend by_macro [[$iterm getInst] getName] $entry
  }
  set index 0
  dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] first_pin root_net
    lassign [$first_pin getAvgXY] found x_pin y_pin
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf x y net
      set distance [expr {abs($x - $x_pin) + abs($y - $y_pin)}]
      if {$distance < $best_distance && [net_reaches_root $net $root_net]} {
        set best_distance $distance
        set best $net
      }
    }
    if {$best eq ""} {
      error "no leaf net near $macro"
    }
    set parent [[[leaf_driver $best] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    $buffer setLocation $x_pin $y_pin
    $buffer setPlacementStatus PLACED
    puts [format "macro clock %s on %s, beside the leaf %s" $macro [$net getName] [$best getName]]
    incr index
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Whether a clock net is driven, through buffers and inverters, from the
# given root net
proc net_reaches_root {net root_net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Register clock pins and macro clock pins reached from a clock
proc clock_sinks {clock} {
  all_registers -clock_pins -clock [get_clocks $clock]
}

# Arrival of the rising clock edge at a pin at the slow corner, midway
# between early and late as sign-off takes it, so that the derates do not
# count against the port register window. The pin properties would mix the
# corners of a session that holds two.
proc clock_arrival {pin} {
  set scene {}
  if {[llength [sta::scenes]] > 1} {
    set scene {-scene SS}
  }
  sta::with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc mean_arrival {pins} {
  mean [lmap pin $pins {clock_arrival $pin}]
}

# Sets a buffer to the cell, of those given, that brings the figure of the
# measure command nearest to the target
proc tune_buffer {buffer cells target measure} {
  set best ""
  set best_error inf
  foreach cell $cells {
    replace_cell $buffer $cell
    if {[clock_slew_over $buffer]} {
      continue
    }
    set error [expr {abs([{*}$measure] - $target)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best [lindex $cells end]
  }
  replace_cell $buffer $best
  return $best
}

# A level may bound the slew at the clock pins that a delay cell drives
# (clock_slew_limit, in ps at the slow corner). Without it, any cell serves.
proc clock_slew_over {buffer} {
  if {![info exists ::clock_slew_limit]} {
    return 0
  }
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      return 1
    }
  }
  return 0
}

proc is_block_pin {pin} {
  expr {[info exists ::block_master] && [get_property [get_cells -of_objects $pin] ref_name] eq $::block_master}
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Resets and scan have no port budget, so their registers stay ordinary
# sinks of the tree. Clock ports are found from the clocks.
set control_ports {rst_n aresetn scan_*}

proc functional_ports {direction} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set control [expr {$name in $clock_ports}]
    foreach pattern $::control_ports {
      if {[string match $pattern $name]} {
        set control 1
      }
    }
    if {!$control} {
      lappend ports $port
    }
  }
  return $ports
}

# Clock pins of the first registers behind each functional input and the
# last ones before each output. A few inputs pass gates on the way, and
# sign-off counts their registers too, so the search is not limited to
# buffers. Clock gates on those paths are no port registers.
proc port_register_clock_pins {} {
  set ends {}
  set inputs [functional_ports input]
  if {[llength $inputs]} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only]
  }
  set outputs [functional_ports output]
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only]
  }
  set cells {}
  foreach pin $ends {
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set clock_pins {}
  foreach cell [dict values $cells] {
    if {![get_property $cell is_clock_gate]} {
      lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
    }
  }
  return $clock_pins
}

# Mean arrival of the sinks of a clock that are neither port registers nor
# block clock pins
proc internal_mean {clock port_names} {
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    if {![dict exists $port_names [get_full_name $pin]] && ![is_block_pin $pin]} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  mean $arrivals
}

# Register clock pins below a clock net, through buffers, inverters and
# clock gates
proc clock_pins_below {net} {
  set found {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $cell]
    if {[$master is_buffer] || [$master is_inverter] || [get_property $cell is_clock_gate]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[clock_pins_below [get_nets -of_objects $output]]
      }
    } elseif {[get_property $load is_register_clock]} {
      lappend found $load
    }
  }
  return $found
}

# Buffers go in front of the load pins, all on one net, until the mean
# arrival of the measured pins is within the tolerance of the target, and
# at least the given count. Each buffer takes the cell that brings that
# mean nearest, and one that does not bring it nearer is taken out again.
# The parasitics are renewed by the given command after each change.
proc delay_clock_loads {loads measured cells target tolerance least refresh name} {
  set added {}
  while {[llength $added] < 8} {
    set before [mean_arrival $measured]
    if {[llength $added] >= $least && $before >= $target - $tolerance} {
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -buffer_name $name -net_name $name]
    {*}$refresh
    tune_buffer $buffer $cells $target [list mean_arrival $measured]
    if {[llength $added] >= $least && abs([mean_arrival $measured] - $target) >= abs($before - $target)} {
      remove_buffers $buffer
      {*}$refresh
      break
    }
    lappend added $buffer
  }
  return $added
}

# The port registers get clock branches of their own, later than the other
# sinks of their clock by the offset. A clock gate whose sinks are mostly
# port registers takes the branch at its own clock pin, so that its enable
# is timed with them. Elsewhere each leaf net hands its port registers to a
# net of their own. The first cell of a branch is set once every branch is
# in, since moving the registers off the leaf nets speeds up the rest.
proc delay_port_branches {clock_pins cells offset tolerance refresh} {
  set port_names {}
  foreach pin $clock_pins {
    dict set port_names [get_full_name $pin] 1
  }

  set groups {}
  set claimed {}
  foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set below [clock_pins_below [get_nets -of_objects $output]]
    set ports {}
    foreach pin $below {
      if {[dict exists $port_names [get_full_name $pin]] && ![dict exists $claimed [get_full_name $pin]]} {
        lappend ports $pin
      }
    }
    if {2 * [llength $ports] > [llength $below]} {
      set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
      lappend groups [list $clock_pin $ports]
      foreach pin $ports {
        dict set claimed [get_full_name $pin] 1
      }
    }
  }
  set by_net {}
  foreach pin $clock_pins {
    if {![dict exists $claimed [get_full_name $pin]]} {
      dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {name pins} $by_net {
    lappend groups [list $pins $pins]
  }

  set branches {}
  foreach group $groups {
    lassign $group loads measured
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
      -buffer_name port_branch -net_name port_branch]
    lappend branches [list $buffer $loads $measured]
  }
  {*}$refresh

  set targets {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    dict set targets $clock [expr {[internal_mean $clock $port_names] + $offset}]
  }
  set added {}
  foreach branch $branches {
    lassign $branch buffer loads measured
    set clock [get_name [lindex [get_property [lindex $measured 0] clocks] 0]]
    set target [dict get $targets $clock]
    tune_buffer $buffer $cells $target [list mean_arrival $measured]
    lappend added $buffer
    lappend added {*}[delay_clock_loads $loads $measured $cells $target $tolerance 0 $refresh port_branch]
  }

  # Leaf nets below a clock gate keep the skew of the gate's own tree, and
  # those that still fall short take one more cell.
  set by_net {}
  foreach pin $clock_pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {name pins} $by_net {
    set target [dict get $targets [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]]
    lappend added {*}[delay_clock_loads $pins $pins $cells $target $tolerance 0 $refresh port_branch]
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  puts [format "port registers: %d, %d behind clock gates, on %d branches of %d cells" \
    [llength $clock_pins] [dict size $claimed] [llength $branches] [llength $added]]
  return $added
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# Mean arrival of a group of sinks behind a hardened block's clock pin, from
# the block's own clock report at one corner
proc block_clock_mean {views group {corner SS}} {
  set file_name ${views}_clock_$corner.txt
  set report [open $file_name]
  set text [read $report]
  close $report
  if {![regexp -line "^clk $group\\s+\\d+\\s+\\S+\\s+(\\S+)" $text -> value]} {
    error "no line for $group in $file_name"
  }
  return $value
}

# Mean arrivals and counts of the port registers of one clock, the level's
# own and its blocks'. A block's clock pin counts with its block's port
# register latency.
proc port_arrivals {clock pins block_latency} {
  set own {}
  set blocks {}
  foreach pin $pins {
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {[is_block_pin $pin]} {
      lappend blocks [expr {$arrival + $block_latency}]
    } else {
      lappend own $arrival
    }
  }
  list [mean $own] [llength $own] [mean $blocks] [llength $blocks]
}

# Mean of the two groups above, each counted once
proc port_register_mean {clock pins block_latency} {
  lassign [port_arrivals $clock $pins $block_latency] own_mean own_count block_mean block_count
  set means {}
  if {$own_count} {
    lappend means $own_mean
  }
  if {$block_count} {
    lappend means $block_mean
  }
  mean $means
}

# Each block clock pin is delayed until the block's port registers reach
# the mean of the level's own
proc align_block_clocks {clock pins cells tolerance block_latency refresh} {
  lassign [port_arrivals $clock $pins $block_latency] own_mean
  set target [expr {$own_mean - $block_latency}]
  set added {}
  foreach pin $pins {
    if {![is_block_pin $pin] || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set buffers [delay_clock_loads [list $pin] [list $pin] $cells $target $tolerance 0 $refresh block_clock]
    lappend added {*}$buffers
    puts [format "clock %s: %s port registers at %.1f ps, own at %.1f ps, %d buffers" $clock \
      [get_full_name $pin] [expr {[clock_arrival $pin] + $block_latency}] $own_mean [llength $buffers]]
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  return [llength $added]
}

# Buffers are added right behind a clock port until the mean arrival of its
# port registers, own and blocks' alike, is within the tolerance of the
# target. The last two buffers are set together to the cells that bring
# that mean nearest to the target, for steps finer than one cell.
proc pad_clock_to_arrival {port cells target tolerance pins block_latency refresh} {
  set measure [list port_register_mean $port $pins $block_latency]
  set added {}
  while {[llength $added] < 40} {
    set reached [{*}$measure]
    puts [format "clock %s: port registers at %.1f ps with %d pad buffers" $port $reached [llength $added]]
    if {$reached >= $target - $tolerance} {
      break
    }
    set net [get_nets -of_objects [get_ports $port]]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net $net -buffer_name ${port}_pad -net_name ${port}_pad]
    {*}$refresh
    lappend added $buffer
    foreach buffer [lreverse [lrange $added end-1 end]] {
      tune_buffer $buffer $cells $target $measure
    }
    tune_buffer [lindex $added end] $cells $target $measure
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  return [llength $added]
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Arrivals of each clock's sinks by group, in ps. A block's clock pin counts
# once in the sinks, and its groups count with the block's own latencies.
proc report_clock_arrivals {file_name {block_port 0.0} {block_internal 0.0}} {
  set port_pins {}
  foreach pin [port_register_clock_pins] {
    dict set port_pins [get_full_name $pin] 1
  }
  set report [open $file_name w]
  set row "%-28s %6d %9.1f %9.1f %9.1f %9.1f"
  puts $report [format "%-28s %6s %9s %9s %9s %9s" group sinks min mean max spread]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set groups [dict create all {} macros {} internal {} "port registers" {} \
      "block internal" {} "block port registers" {}]
    foreach pin [clock_sinks $clock] {
      set arrival [clock_arrival $pin]
      dict lappend groups all $arrival
      if {[is_block_pin $pin]} {
        dict lappend groups "block internal" [expr {$arrival + $block_internal}]
        dict lappend groups "block port registers" [expr {$arrival + $block_port}]
        continue
      }
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        dict lappend groups macros $arrival
      }
      if {[dict exists $port_pins [get_full_name $pin]]} {
        dict lappend groups "port registers" $arrival
      } else {
        dict lappend groups internal $arrival
      }
    }
    dict for {group values} $groups {
      if {![llength $values]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format $row "$clock $group" [llength $values] $low [mean $values] $high [expr {$high - $low}]]
    }
  }
  close $report
}

# Lower-left corner of the core in microns
proc core_origin {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]]]
}
