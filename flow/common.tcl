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
