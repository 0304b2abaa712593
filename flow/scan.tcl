# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# The kit has no scan_replace support, so every DFFHQN flop is rebuilt as the
# SDFH cell of the same drive and flavour under the same name. The masters
# differ in pins, which rules out swapMaster. Flops with an asynchronous
# clear (the first two synchronizer stages) have no scan twin and stay.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The port that clocks a pin, traced back through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set upstream [$driver findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$driver findITerm A]
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

proc scan_flops_by_clock {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_port_of [$inst findITerm CLK]] $inst
    }
  }
  return $domains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Flops in a serpentine through horizontal bands, so neighbours on a chain
# are neighbours on the die
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  lmap entry $sorted {lindex $entry 3}
}

# The cell that drives a flop's clock pin: a clock gate, or nothing for a
# flop on the clock port's own net
proc clock_driver_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [[$iterm getInst] getName]
      }
    }
  }
  return ""
}

# Flops taken tile by tile, in a serpentine over square tiles of four
# bands, and within a tile grouped by clock gate, each group in serpentine
# order. A chain step between two gated trees meets their skew, which took
# two hold buffers a step in the gather's beat registers, while a chain that
# finished each gate's flops over the whole strip overflowed the routing.
proc serpentine_by_gate {insts band} {
  set tile [expr {4 * $band}]
  set keyed {}
  foreach inst [serpentine $insts $band] {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $tile)}]
    set column [expr {int($x / $tile)}]
    lappend keyed [list $row [expr {$row % 2 ? -$column : $column}] $inst]
  }
  set tiles {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry row along inst
    dict lappend tiles "$row $along" $inst
  }
  set ordered {}
  dict for {key members} $tiles {
    set groups {}
    foreach inst $members {
      dict lappend groups [clock_driver_of $inst] $inst
    }
    dict for {driver group} $groups {
      lappend ordered {*}$group
    }
  }
  return $ordered
}

proc net_of_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Remove buffers and tie cells that drive nothing, such as the constant
# drivers of the scan outputs that the chains replace
proc remove_idle_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|TIEHI|TIELO)} [[$inst getMaster] getName]]} {
        continue
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# chains: a list of {clock_port {scan_in ports} {scan_out ports}}. The flops
# of each clock are cut into as many chains as it has port pairs.
proc stitch_scan_chains {chains {band_um 10.0}} {
  set block [ord::get_db_block]
  set domains [scan_flops_by_clock]
  set band [dbu $band_um]
  set report {}
  foreach chain $chains {
    lassign $chain clock inputs outputs
    if {![dict exists $domains $clock]} {
      error "no scan flops on $clock"
    }
    set flops [serpentine_by_gate [dict get $domains $clock] $band]
    dict unset domains $clock
    set count [llength $inputs]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last  [expr {($index + 1) * $total / $count - 1}]
      set previous [net_of_port [lindex $inputs $index]]
      foreach inst [lrange $flops $first $last] {
        [$inst findITerm SI] connect $previous
        set previous [net_of_output [$inst findITerm QN] "[$inst getName]_scan"]
      }
      set out_port [$block findBTerm [lindex $outputs $index]]
      $out_port disconnect
      $out_port connect $previous
      lappend report [list [lindex $inputs $index] [lindex $outputs $index] [expr {$last - $first + 1}]]
    }
  }
  if {[dict size $domains]} {
    error "scan flops left without a chain on: [dict keys $domains]"
  }
  remove_idle_drivers
  return $report
}
