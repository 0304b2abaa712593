# ============================================================================
# floorplan_check.tcl
# Placed layout and settings against floorplan and scan targets
# ============================================================================

set level  $::env(LEVEL)
set design $::env(FLOORPLAN_DESIGN)

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0

proc report {passed item figure limit} {
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-26s  %-40s  %s" $status $item $figure $limit]
}

# A crash inside an item fails that item and the run goes on.
proc item {name body} {
  if {[catch {apply [list {} $body]} message]} {
    report 0 $name "not measured" $message
  }
}

# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------
# Utilization is set before synthesis and measured after placement, which
# adds port buffers and repair, so the target holds within a band.
set utilization_target  54.0
set utilization_band    4.0
set channel_limit       12.0
set alignment_tolerance 0.048

set bump_fields {
  row_valid row_cmd row_bg row_bank row_addr
  col_valid col_write col_ap col_bg col_bank col_addr
  wrdata_en wrdata
  rddata_valid rddata
}

switch $level {
  hbmc_slice {
    set signal_range {M1 M6}
    set supply_range {M6}
    set chain_clocks {clk clk}
  }
  hbmc_top {
    set signal_range {M1 M7}
    set supply_range {M8 M9}
    set chain_clocks {aclk clk clk clk clk clk clk clk clk clk clk clk}
    set slice_names  {u_slice0 u_slice1 u_slice2 u_slice3}
  }
  default {
    report 0 level $level "hbmc_slice or hbmc_top"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
proc load_settings {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set settings [interp create]
  $settings eval [list source $file]
  return [list $settings $file]
}

proc setting {settings name} {
  lassign $settings interpreter file
  if {![$interpreter eval [list info exists $name]]} {
    error "$file sets no $name"
  }
  $interpreter eval [list set $name]
}

if {[catch {load_settings $::env(FLOORPLAN_SETUP)} settings]} {
  report 0 settings "not read" $settings
  exit 1
}
if {$level eq "hbmc_top" && [catch {load_settings $::env(FLOORPLAN_SLICE_SETUP)} slice_settings]} {
  report 0 slice_settings "not read" $slice_settings
  exit 1
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A DEF is read with the kit views and, at the top, the slice abstract.
proc load_layout {design} {
  if {![file readable $design]} {
    error "cannot read $design"
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
    return
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$::level eq "hbmc_top"} {
    read_lef [setting $::settings block_views].lef
  }
  read_def $design
}

if {[catch {load_layout $design} message]} {
  report 0 layout "not read" $message
  exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
puts "$level: $design"

# ----------------------------------------------------------------------------
# Geometry and netlist queries
# ----------------------------------------------------------------------------
proc um {dbu} {
  expr {double($dbu) / $::units}
}

proc center_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2.0}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_register {master} {
  expr {[$master isSequential] && [$master findMTerm D] ne "NULL"}
}

proc is_scan_register {master} {
  expr {[is_register $master] && [$master findMTerm SI] ne "NULL"}
}

# Buffers and inverters, the cells with one signal input and one output
proc is_buffer {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc standard_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend found $inst
    }
  }
  return $found
}

# Side of a macro that holds its signal pins, from the pin shapes
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set sum [expr {$sum + [center_x [$iterm getBBox]]}]
    incr count
  }
  if {$count == 0} {
    error "[$inst getName] has no signal pins"
  }
  expr {$sum / $count > [center_x [$inst getBBox]] ? "east" : "west"}
}

# ----------------------------------------------------------------------------
# Port queries
# ----------------------------------------------------------------------------
proc port_edge {bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return none
  }
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} {
    return north
  }
  if {[$box yMin] <= [$::die yMin]} {
    return south
  }
  if {[$box xMin] <= [$::die xMin]} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}

# Ports whose names match any pattern, not on the given edge
proc ports_off_edge {patterns edge} {
  set total 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr total
        if {[port_edge $bterm] ne $edge} {
          lappend wrong "$name ([port_edge $bterm])"
        }
        break
      }
    }
  }
  list $total $wrong
}

proc report_edge {item patterns edge} {
  lassign [ports_off_edge $patterns $edge] total wrong
  set first [lrange $wrong 0 2]
  report [expr {$total > 0 && [llength $wrong] == 0}] $item \
    "[llength $wrong] of $total off the edge $first" "all on the $edge edge"
}

# Expected bump order, fields in turn and bits from the lowest up
proc bump_order {prefix} {
  set by_base {}
  foreach bterm [$::block getBTerms] {
    regexp {^([^\[]+)(\[([0-9]+)\])?$} [$bterm getName] -> base - bit
    dict lappend by_base $base [list [$bterm getName] [expr {$bit eq "" ? 0 : $bit}]]
  }
  set order {}
  foreach field $::bump_fields {
    if {![dict exists $by_base $prefix$field]} {
      error "no port $prefix$field"
    }
    foreach entry [lsort -integer -index 1 [dict get $by_base $prefix$field]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

proc report_bump_order {item prefix} {
  set expected [bump_order $prefix]
  set placed {}
  foreach name $expected {
    set bterm [$::block findBTerm $name]
    if {[port_edge $bterm] ne "south"} {
      error "$name is not on the south edge"
    }
    lappend placed [list $name [center_x [$bterm getBBox]]]
  }
  set misplaced 0
  set first ""
  foreach previous [lrange $placed 0 end-1] next [lrange $placed 1 end] {
    if {[lindex $next 1] <= [lindex $previous 1]} {
      incr misplaced
      if {$first eq ""} {
        set first "first [lindex $next 0] west of [lindex $previous 0]"
      }
    }
  }
  report [expr {$misplaced == 0}] $item "$misplaced of [llength $expected] ports out of order $first" \
    "bump order, west to east, LSB first"
}

# ----------------------------------------------------------------------------
# Scan queries
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[dict exists $::clock_cache $net]} {
      return [dict get $::clock_cache $net]
    }
    foreach bterm [$net getBTerms] {
      dict set ::clock_cache $net [$bterm getName]
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [$driver getMaster]
    if {[is_buffer $master]} {
      set upstream [signal_input $driver]
    } else {
      set upstream NULL
      foreach candidate [$driver getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
          set upstream $candidate
        }
      }
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}
set clock_cache {}

# Scan inputs, slice scan pins and scan outputs that a net reaches through
# buffers and inverters
proc chain_targets {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} {
          lappend found $iterm
        }
      } elseif {$pin eq "SI" && [is_scan_register $master]} {
        lappend found $iterm
      } elseif {[is_buffer $master]} {
        set output [signal_output $inst]
        if {$output ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Walks chain k from scan_in[k]. Returns the flops, the slice chains passed
# and the scan output reached, or raises the reason it stops.
proc trace_chain {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set net [$port getNet]
  set flops {}
  set slices {}
  set steps 0
  while {1} {
    set targets [chain_targets $net]
    if {[llength $targets] == 0} {
      error "stops after [llength $flops] flops, no scan input follows"
    }
    if {[llength $targets] > 1} {
      error "forks after [llength $flops] flops into [llength $targets] scan inputs"
    }
    set target [lindex $targets 0]
    if {[string match *dbBTerm* $target]} {
      return [list $flops $slices [$target getName]]
    }
    set inst [$target getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [string map {scan_in scan_out} [[$target getMTerm] getName]]
      lappend slices "[$inst getName]/[[$target getMTerm] getName]"
      set output [$inst findITerm $pin]
    } else {
      if {[dict exists $::chained $inst]} {
        error "meets [$inst getName] a second time"
      }
      dict set ::chained $inst $index
      lappend flops $inst
      set output [signal_output $inst]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      error "stops at [$inst getName], its scan output is not connected"
    }
    set net [$output getNet]
    if {[incr steps] > $::register_count + 8} {
      error "does not end"
    }
  }
}
set chained {}

# ============================================================================
# Utilization
# ============================================================================
proc layout_utilization {} {
  set cells 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  list [expr {100.0 * ($cells + $macro_area) / $core_area}] $cells $macro_area $core_area
}

proc site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# The slice layout is read from its DEF, since a session holds one design.
# Its core is the extent of its rows, and its cells take their sizes from
# the views loaded here.
proc def_utilization {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]} {
    error "$file has no units"
  }
  if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
    error "$file has no die area"
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set rows 0
  foreach {match site_name x y count} [regexp -all -inline -line {^ROW \S+ (\S+) (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY 1 } $text] {
    set site [site $site_name]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + $count * [$site getWidth] * $def_units / $::units)}]
    set y1 [expr {max($y1, $y + [$site getHeight] * $def_units / $::units)}]
    incr rows
  }
  if {$rows == 0} {
    error "$file has no rows"
  }
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < $start || ![regexp {^\nCOMPONENTS ([0-9]+) ;} [string range $text $start $start+40] -> declared]} {
    error "$file has no components"
  }
  set components [string range $text [string first ";" $text $start]+1 $end]
  set cells 0.0
  set macro_area 0.0
  set count 0
  foreach statement [split $components ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^- (\S+) (\S+)} $statement -> name master_name]} {
      error "unreadable component: [string range $statement 0 60]"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no view of $master_name"
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [master_area $master]}]
    }
    incr count
  }
  if {$count != $declared} {
    error "$file declares $declared components and lists $count"
  }
  set core_area [expr {($x1 - $x0) * ($y1 - $y0) / $def_units / $def_units}]
  set die_size [list [expr {double($die_x1 - $die_x0) / $def_units}] [expr {double($die_y1 - $die_y0) / $def_units}]]
  list [expr {100.0 * ($cells + $macro_area) / $core_area}] $die_size
}

set utilization_limit [format "%.1f %% +- %.1f %%" $utilization_target $utilization_band]

if {$level eq "hbmc_slice"} {
  item utilization {
    lassign [layout_utilization] percent cells macro_area core_area
    report [expr {abs($percent - $::utilization_target) <= $::utilization_band}] utilization \
      [format "%.1f %% (%.0f + %.0f of %.0f um2)" $percent $cells $macro_area $core_area] $::utilization_limit
  }
} else {
  item slice_utilization {
    set slice_def $::env(FLOORPLAN_SLICE_DESIGN)
    lassign [def_utilization $slice_def] percent die_size
    lassign $die_size die_width die_height
    set master_name [setting $::settings block_master]
    foreach name $::slice_names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        report 0 utilization_$name "no instance" $::utilization_limit
        continue
      }
      set master [$inst getMaster]
      set width  [um [$master getWidth]]
      set height [um [$master getHeight]]
      set same_view [expr {[$master getName] eq $master_name && abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
      set figure [format "%.1f %% of the slice layout" $percent]
      if {!$same_view} {
        append figure [format ", but its view %s is %.3f x %.3f um and the layout %.3f x %.3f um" \
          [$master getName] $width $height $die_width $die_height]
      }
      report [expr {$same_view && abs($percent - $::utilization_target) <= $::utilization_band}] utilization_$name \
        $figure $::utilization_limit
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================
# Halo of each macro master, in um across and up
proc halos {} {
  set macro_halo [setting $::settings macro_halo]
  set halos [dict create [setting $::settings macro_master] [list $macro_halo $macro_halo]]
  if {$::level eq "hbmc_top"} {
    dict set halos [setting $::settings block_master] \
      [list [setting $::settings slice_halo_x] [setting $::settings slice_halo_y]]
  }
  return $halos
}

proc halo_boxes {} {
  set halos [halos]
  set boxes {}
  foreach inst [macros] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $halos $master_name]} {
      error "no halo set for $master_name"
    }
    lassign [dict get $halos $master_name] across up
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] \
      [expr {[$box xMin] - round($across * $::units)}] [expr {[$box yMin] - round($up * $::units)}] \
      [expr {[$box xMax] + round($across * $::units)}] [expr {[$box yMax] + round($up * $::units)}]]
  }
  return $boxes
}

item macro_halo {
  set boxes [halo_boxes]
  set inside 0
  set first ""
  foreach inst [standard_cells] {
    set box [$inst getBBox]
    foreach entry $boxes {
      lassign $entry name x0 y0 x1 y1
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        incr inside
        if {$first eq ""} {
          set first "[$inst getName] at $name"
        }
      }
    }
  }
  set sizes [lmap {master halo} [halos] {format "%s %s um" $master [join $halo " x "]}]
  report [expr {[llength $boxes] > 0 && $inside == 0}] macro_halo \
    "$inside cells in [llength $boxes] halos $first" "none, [join $sizes {, }]"
}

# Rows are cut at every halo, so placement is blocked there for good.
item halo_rows {
  set boxes [halo_boxes]
  set crossing 0
  set first ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    foreach entry $boxes {
      lassign $entry name x0 y0 x1 y1
      if {[overlaps $box $x0 $y0 $x1 $y1]} {
        incr crossing
        if {$first eq ""} {
          set first "[$row getName] at $name"
        }
      }
    }
  }
  report [expr {[llength $boxes] > 0 && $crossing == 0}] halo_rows "$crossing rows cross a halo $first" "none"
}

# ============================================================================
# Pins
# ============================================================================
if {$level eq "hbmc_slice"} {
  item north_pins {
    report_edge north_pins {xb_* clk rst_n scan_*} north
  }

  item south_pins {
    report_edge south_pins {dfi_*} south
  }

  item dfi_bump_order {
    report_bump_order dfi_bump_order dfi_
  }

  item dfi_order_setting {
    set expected [lmap field $::bump_fields {string cat dfi_ $field}]
    set given [lrange [setting $::settings south_pins] 0 end]
    report [expr {$given eq $expected}] dfi_order_setting \
      [expr {$given eq $expected ? "south_pins in bump order" : "south_pins differ: [lrange $given 0 3] ..."}] \
      "bump order"
  }
} else {
  item north_pins {
    report_edge north_pins {tm_*} north
  }

  item west_pins {
    report_edge west_pins {axi_* clk aclk rst_n aresetn scan_*} west
  }

  item south_pins {
    report_edge south_pins {dfi*} south
  }

  foreach index {0 1 2 3} {
    item dfi${index}_bump_order [string map [list INDEX $index] {
      report_bump_order dfiINDEX_bump_order dfiINDEX_
    }]

    item dfi${index}_over_slice [string map [list INDEX $index] {
      set slice [$::block findInst u_sliceINDEX]
      if {$slice eq "NULL"} {
        error "no instance u_sliceINDEX"
      }
      set worst 0.0
      set worst_port ""
      set count 0
      foreach name [bump_order dfiINDEX_] {
        set pin [string map {dfiINDEX_ dfi_} $name]
        set iterm [$slice findITerm $pin]
        if {$iterm eq "NULL"} {
          error "u_sliceINDEX has no pin $pin"
        }
        set offset [expr {abs([um [center_x [$iterm getBBox]]] - [um [center_x [[$::block findBTerm $name] getBBox]]])}]
        if {$offset > $worst} {
          set worst $offset
          set worst_port $name
        }
        incr count
      }
      report [expr {$worst <= $::alignment_tolerance}] dfiINDEX_over_slice \
        [format "%d ports, widest offset %.3f um %s" $count $worst $worst_port] \
        [format "%.3f um" $::alignment_tolerance]
    }]
  }
}

# ============================================================================
# Macro placement
# ============================================================================
if {$level eq "hbmc_slice"} {
  # The write-buffer lane is west and the reorder lane east, each two
  # columns of two macros, with the pins toward the scheduler between them.
  proc lane {pattern} {
    set found {}
    foreach inst [macros] {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    return $found
  }

  proc lane_shape {insts} {
    set columns {}
    foreach inst $insts {
      dict lappend columns [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    }
    set shape {}
    dict for {x rows} $columns {
      lappend shape [llength [lsort -unique $rows]]
    }
    return $shape
  }

  item macro_lanes {
    set core_middle [expr {([$::core xMin] + [$::core xMax]) / 2.0}]
    set west [lane *u_wbuf*]
    set east [lane *u_reorder*]
    set misplaced 0
    foreach inst $west {
      if {[center_x [$inst getBBox]] >= $core_middle} {
        incr misplaced
      }
    }
    foreach inst $east {
      if {[center_x [$inst getBBox]] <= $core_middle} {
        incr misplaced
      }
    }
    set west_shape [lane_shape $west]
    set east_shape [lane_shape $east]
    report [expr {$misplaced == 0 && $west_shape eq {2 2} && $east_shape eq {2 2}}] macro_lanes \
      "wbuf columns {$west_shape}, reorder {$east_shape}, $misplaced astray" \
      "wbuf west, reorder east, 2 x 2 each"
  }

  item macro_pins {
    set wrong {}
    set orientations {}
    foreach {pattern facing} {*u_wbuf* east *u_reorder* west} {
      foreach inst [lane $pattern] {
        dict incr orientations [$inst getOrient]
        if {[pin_side $inst] ne $facing} {
          lappend wrong [$inst getName]
        }
      }
    }
    report [expr {[llength [macros]] == 8 && [llength $wrong] == 0}] macro_pins \
      "[llength $wrong] of [llength [macros]] face away ($orientations) [lindex $wrong 0]" \
      "pins toward the logic"
  }
} else {
  item slice_row {
    set boxes {}
    set orientations {}
    foreach name $::slice_names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      lappend boxes [$inst getBBox]
      dict incr orientations [$inst getOrient]
    }
    set ordered 1
    set level_row 1
    foreach previous [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
      if {[$next xMin] <= [$previous xMax]} {
        set ordered 0
      }
      if {[$next yMin] != [$previous yMin]} {
        set level_row 0
      }
    }
    set lowest 1
    foreach inst [macros] {
      if {[$inst getName] ni $::slice_names && [[$inst getBBox] yMin] < [[lindex $boxes 0] yMax]} {
        set lowest 0
      }
    }
    report [expr {$ordered && $level_row && $lowest && $orientations eq {R0 4}}] slice_row \
      "orient $orientations, west to east [expr {$ordered ? {u_slice0..3} : {out of order}}], [expr {$level_row && $lowest ? {one row at the south} : {not in one row}}]" \
      "R0, PC0 west, one row"
  }

  item channels {
    set boxes [lmap name $::slice_names {[$::block findInst $name] getBBox}]
    set widest 0.0
    set occupied 0
    foreach previous [lrange $boxes 0 end-1] next [lrange $boxes 1 end] {
      set x0 [$previous xMax]
      set x1 [$next xMin]
      set y0 [$previous yMin]
      set y1 [$previous yMax]
      set widest [expr {max($widest, [um [expr {$x1 - $x0}]])}]
      foreach row [$::block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
          incr occupied
        }
      }
      foreach inst [standard_cells] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
          incr occupied
        }
      }
    }
    report [expr {$widest <= $::channel_limit && $occupied == 0}] channels \
      [format "widest %.3f um, %d rows or cells inside" $widest $occupied] \
      [format "%.1f um, wires and grid only" $::channel_limit]
  }

  # Two free-list macros stand over the outer half of each end slice.
  item freelist_ends {
    set first [[$::block findInst [lindex $::slice_names 0]] getBBox]
    set last  [[$::block findInst [lindex $::slice_names end]] getBBox]
    set west 0
    set east 0
    set astray {}
    foreach inst [macros] {
      if {[$inst getName] in $::slice_names} {
        continue
      }
      set box [$inst getBBox]
      if {[$box yMin] < [$first yMax]} {
        lappend astray [$inst getName]
      } elseif {[center_x $box] < [center_x $first]} {
        incr west
      } elseif {[center_x $box] > [center_x $last]} {
        incr east
      } else {
        lappend astray [$inst getName]
      }
    }
    report [expr {$west == 2 && $east == 2 && [llength $astray] == 0}] freelist_ends \
      "$west west, $east east, [llength $astray] elsewhere [lindex $astray 0]" "2 at each end of the strip"
  }

  item freelist_pins {
    set middle [expr {([$::core xMin] + [$::core xMax]) / 2.0}]
    set wrong {}
    set count 0
    foreach inst [macros] {
      if {[$inst getName] in $::slice_names} {
        continue
      }
      set facing [expr {[center_x [$inst getBBox]] < $middle ? "east" : "west"}]
      if {[pin_side $inst] ne $facing} {
        lappend wrong [$inst getName]
      }
      incr count
    }
    report [expr {$count == 4 && [llength $wrong] == 0}] freelist_pins \
      "[llength $wrong] of $count face away [lindex $wrong 0]" "pins toward the strip's middle"
  }
}

# ============================================================================
# Scan
# ============================================================================
set register_count 0
set scan_registers {}
set plain_registers {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} {
    continue
  }
  incr register_count
  if {[is_scan_register $master]} {
    lappend scan_registers $inst
  } elseif {[regexp {^(.+)\.sync_(first|second)(\$|$)} [$inst getName] -> owner stage]} {
    dict lappend synchronizers $owner $stage
  } else {
    lappend plain_registers $inst
  }
}

# Only the two asynchronous stages of each reset synchronizer stay plain.
item scan_flops {
  set kept 0
  set malformed {}
  dict for {owner stages} $::synchronizers {
    incr kept [llength $stages]
    if {[lsort $stages] ne {first second}} {
      lappend malformed $owner
    }
  }
  set first [expr {[llength $::plain_registers] ? " ([[lindex $::plain_registers 0] getName])" : ""}]
  report [expr {[llength $::scan_registers] > 0 && [llength $::plain_registers] == 0 && [llength $malformed] == 0}] scan_flops \
    "[llength $::scan_registers] scan, [llength $::plain_registers] plain$first, $kept in [dict size $::synchronizers] synchronizers" \
    "no plain flop but 2 per synchronizer"
}

# Chains that the settings give: clock, scan input and scan output of each
proc setting_chains {settings} {
  set chains {}
  foreach entry [setting $settings scan_chains] {
    lassign $entry clock inputs outputs
    foreach input $inputs output $outputs {
      lappend chains [list $input $output $clock]
    }
  }
  return $chains
}

item chain_count {
  set count [llength [setting_chains $::settings]]
  if {$::level eq "hbmc_top"} {
    incr count [expr {[llength $::slice_names] * [llength [setting_chains $::slice_settings]]}]
  }
  set ports 0
  foreach bterm [$::block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set expected [llength $::chain_clocks]
  report [expr {$count == $expected && $ports == $expected}] chain_count \
    "$count in the settings, $ports scan_in ports" "$expected"
}

# Chains 0 to 3 of the top are its own, and from chain 4 on each slice
# carries two.
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  item chain_$index [string map [list INDEX $index] {
    set index INDEX
    set clock [lindex $::chain_clocks $index]
    set own [setting_chains $::settings]
    if {$index < [llength $own]} {
      lassign [lindex $own $index] input output setting_clock
      if {$input ne "scan_in\[$index\]" || $output ne "scan_out\[$index\]" || $setting_clock ne $clock} {
        report 0 chain_$index "settings give $input to $output on $setting_clock" \
          "scan_in\[$index\] to scan_out\[$index\] on $clock"
        return
      }
      set expected_slices {}
    } else {
      set offset [expr {$index - [llength $own]}]
      set per_slice [llength [setting_chains $::slice_settings]]
      set slice_name [lindex $::slice_names [expr {$offset / $per_slice}]]
      if {$slice_name eq ""} {
        error "no slice carries this chain"
      }
      set expected_slices [list "$slice_name/scan_in\[[expr {$offset % $per_slice}]\]"]
    }
    if {[catch {trace_chain $index} traced]} {
      set stitched 0
      foreach inst $::scan_registers {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          incr stitched
        }
      }
      if {$stitched == 0} {
        set traced "not stitched, no SI pin is connected"
      }
      report 0 chain_$index "scan_in\[$index\] $traced" "scan_in\[$index\] to scan_out\[$index\] on $clock"
      return
    }
    lassign $traced flops slices output
    set clocks {}
    foreach inst $flops {
      dict incr clocks [clock_source [$inst findITerm CLK]]
    }
    foreach entry $slices {
      set slice [$::block findInst [lindex [split $entry /] 0]]
      dict incr clocks [clock_source [$slice findITerm clk]]
    }
    set passed [expr {$output eq "scan_out\[$index\]" && [dict keys $clocks] eq [list $clock] && $slices eq $expected_slices}]
    if {$expected_slices ne ""} {
      set passed [expr {$passed && [llength $flops] == 0}]
    }
    set through [expr {[llength $slices] ? " via [join $slices {, }]" : ""}]
    report $passed chain_$index "[llength $flops] flops to $output on [dict keys $clocks]$through" \
      "scan_in\[$index\] to scan_out\[$index\] on $clock"
  }]
}

item chain_cover {
  set loose 0
  set first ""
  foreach inst $::scan_registers {
    if {![dict exists $::chained $inst]} {
      incr loose
      if {$first eq ""} {
        set first [$inst getName]
      }
    }
  }
  report [expr {[llength $::scan_registers] > 0 && $loose == 0}] chain_cover \
    "[dict size $::chained] of [llength $::scan_registers] on a chain $first" "every scan flop"
}

# ============================================================================
# Routing layers
# ============================================================================
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer"
  }
  $layer getRoutingLevel
}

proc layer_range {text} {
  if {![regexp {^(\S+)-(\S+)$} $text -> low high]} {
    error "layer range $text is not LOW-HIGH"
  }
  list [layer_level $low] [layer_level $high]
}

item routing_layers {
  lassign [lmap name $::signal_range {layer_level $name}] lowest highest
  lassign [layer_range [setting $::settings signal_layers]] signal_low signal_high
  lassign [layer_range [setting $::settings clock_layers]] clock_low clock_high
  report [expr {$signal_low >= $lowest && $signal_high == $highest && $clock_low >= $signal_low && $clock_high <= $signal_high}] \
    routing_layers "signal [setting $::settings signal_layers], clock [setting $::settings clock_layers]" \
    "[join $::signal_range { to }], clock within signal"
}

item supply_layers {
  set pin_layers {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set strap_layers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict set strap_layers [[$sbox getTechLayer] getName] 1
        }
      }
    }
  }
  set top_strap 0
  foreach name [dict keys $strap_layers] {
    set top_strap [expr {max($top_strap, [[$::tech findLayer $name] getRoutingLevel])}]
  }
  set passed [expr {[dict size $pin_layers] > 0 && $top_strap == [layer_level [lindex $::supply_range end]]}]
  foreach name [dict keys $pin_layers] {
    if {$name ni $::supply_range} {
      set passed 0
    }
  }
  foreach name $::supply_range {
    if {![dict exists $strap_layers $name]} {
      set passed 0
    }
  }
  set pins [expr {[dict size $pin_layers] ? "pins on [lsort [dict keys $pin_layers]]" : "no supply pins"}]
  set straps [expr {$top_strap ? "straps up to M$top_strap" : "no straps"}]
  report $passed supply_layers "$pins, $straps" \
    "pins and top straps on [join $::supply_range { and }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "$level: $failures items failed"
  exit 1
}
puts "$level: every item passed"
exit 0
