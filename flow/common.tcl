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

# Buffers in series right behind a clock port, to delay the whole tree
proc pad_clock_root {port cell count} {
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set net [get_nets -of_objects [get_ports $port]]
    set buffer [insert_buffer -buffer_cell $cell -net $net -buffer_name ${port}_pad -net_name ${port}_pad]
    lappend added $buffer
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  return $added
}

# Register clock pins and macro clock pins reached from a clock
proc clock_sinks {clock} {
  all_registers -clock_pins -clock [get_clocks $clock]
}

# Registers on the paths of the ports, clocks and scan enable aside
proc port_register_clock_pins {} {
  set ports {}
  foreach port [get_ports *] {
    if {[get_name $port] ni {clk aclk scan_en}} {
      lappend ports $port
    }
  }
  set registers {}
  set inputs [lsearch -all -inline -not -exact [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] ""]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      lappend registers [get_name [get_cells -of_objects $pin]]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
      lappend registers [get_name [get_cells -of_objects $pin]]
    }
  }
  set clock_pins {}
  foreach cell [lsort -unique $registers] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock==1"] {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

proc arrival_summary {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {![llength $late]} {
    return {0 0 0 0 0}
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  list [llength $late] [lindex $early 0] [lindex $late 0] [lindex $late end] $mean
}

# Late arrival of a hardened block's port registers behind its clock pin, at
# one corner, from the block's own clock report
proc slice_port_latency {views {corner SS}} {
  set report [open ${views}_clock_$corner.txt]
  set text [read $report]
  close $report
  if {![regexp -line {^port registers\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> mean]} {
    error "no port register line in ${views}_clock_$corner.txt"
  }
  return $mean
}

# Late arrivals of the port registers of one clock, each block clock pin
# counted with its block's own port register latency
proc port_arrivals {clock block_latency} {
  set own {}
  set blocks {}
  foreach pin [port_register_clock_pins] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[info exists ::block_master] && [get_property [get_cells -of_objects $pin] ref_name] eq $::block_master} {
      lappend blocks [expr {$arrival + $block_latency}]
      continue
    }
    lappend own $arrival
  }
  list $own $blocks
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Buffers are added at the root of a clock until the mean late arrival of
# its port registers, at both levels, reaches the target. The parasitics are
# renewed by the given command after each buffer.
proc pad_clock_to_arrival {port cell target block_latency refresh} {
  set clock $port
  set added 0
  while {$added < 60} {
    lassign [port_arrivals $clock $block_latency] own blocks
    set means {}
    foreach group [list $own $blocks] {
      if {[llength $group]} {
        lappend means [mean $group]
      }
    }
    set reached [mean $means]
    puts [format "clock %s: port registers at %.1f ps with %d pad buffers" $clock $reached $added]
    if {$reached >= $target - 8} {
      break
    }
    pad_clock_root $port $cell 1
    {*}$refresh
    incr added
  }
  return $added
}

# Arrivals at every sink of each clock and at the port registers, in ps. A
# block's clock pin counts once in the sinks; its port registers count with
# the block's own latency.
proc report_clock_arrivals {file_name {block_latency 0}} {
  set report [open $file_name w]
  set row "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f"
  puts $report [format "%-24s %6s %9s %9s %9s %9s %9s" group sinks early late_min late_max late_mean spread]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set sinks [clock_sinks $clock]
    set macro_pins {}
    foreach pin $sinks {
      if {[string match *u_macro/* [get_full_name $pin]]} {
        lappend macro_pins $pin
      }
    }
    foreach {group pins} [list "$clock all" $sinks "$clock macros" $macro_pins] {
      lassign [arrival_summary $pins] count early late_min late_max mean
      puts $report [format $row $group $count $early $late_min $late_max $mean [expr {$late_max - $late_min}]]
    }
    lassign [port_arrivals $clock $block_latency] own blocks
    foreach {group values} [list "$clock port registers" $own "$clock block port registers" $blocks] {
      if {![llength $values]} {
        continue
      }
      set values [lsort -real $values]
      puts $report [format $row $group [llength $values] 0 [lindex $values 0] [lindex $values end] [mean $values] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  lassign [arrival_summary [port_register_clock_pins]] count early late_min late_max mean
  puts $report [format $row "port registers" $count $early $late_min $late_max $mean [expr {$late_max - $late_min}]]
  close $report
}

# Lower-left corner of the core in microns
proc core_origin {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]]]
}
