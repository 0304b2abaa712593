# ============================================================================
# flat_design.tcl
# Flat top with its four slices for one corner
# ============================================================================

set top          hbmc_top
set slice_names  {u_slice0 u_slice1 u_slice2 u_slice3}
set corner       $::env(OWN_CORNER)
set parasitics   $::env(OWN_PARASITICS)

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0

proc report {passed item figure limit} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-4s  %-34s  %-28s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $limit]
}

proc finish {} {
  exit [expr {$::failures > 0}]
}

# A missing input fails the whole run rather than leaving items out.
proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    report 0 inputs "[llength $missing] missing" [join $missing " "]
    finish
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Routed runs read extracted SPEF with a built tree. The estimate reads the
# placement SPEF of each level and keeps clocks ideal, because no tree has
# been built yet.
proc load_flat_design {mode} {
  set netlists [list $::env(OWN_SLICE_NETLIST) $::env(OWN_TOP_NETLIST)]
  set spefs    [list $::env(OWN_SLICE_SPEF) $::env(OWN_TOP_SPEF)]
  set sdc      $::env(OWN_SDC_DIR)/$::top.$mode.sdc
  require_files [concat $netlists $spefs $sdc]

  set libraries [dict get {SS SLOW_LIBS FF FAST_LIBS} $::corner]
  foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $::top

  read_flat_spef
  if {$::parasitics eq "routed"} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {$::parasitics eq "routed"} {
    propagate_clocks
  }

  # The SDC sets port loads, which are only timed right once the SPEF is
  # read again after them.
  read_flat_spef
}

set propagated 0

proc propagate_clocks {} {
  set_propagated_clock [all_clocks]
  set ::propagated 1
}

proc read_flat_spef {} {
  foreach instance $::slice_names {
    read_spef -path $instance $::env(OWN_SLICE_SPEF)
  }
  read_spef $::env(OWN_TOP_SPEF)
}

proc parasitics_note {} {
  if {$::parasitics eq "routed"} {
    return "routed, extracted parasitics"
  }
  return "ESTIMATE: placed netlists, placement parasitics, ideal clocks"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# An arrival is taken midway between early and late, as the sign-off clock
# figures are, so the 5% derate is not counted twice against the limits.
# With ideal clocks every register is clocked at 0, whatever the timer
# finds on the unbuilt clock nets.
proc clock_arrival {pin} {
  if {!$::propagated} {
    return 0.0
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of flops and macros, without the clock gates. The write clock
# of a macro has no register arc, so macro pins are found by their cells.
proc sink_pins {clock {prefix ""}} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match ICG* $cell] && ![string match fakeregfile* $cell]} {
      lappend sinks $pin
    }
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      if {$clock in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
        lappend sinks $pin
      }
    }
  }
  if {$prefix eq ""} {
    return $sinks
  }
  lmap pin $sinks {expr {[string match $prefix/* [get_full_name $pin]] ? $pin : [continue]}}
}

proc is_macro_pin {pin} {
  string match fakeregfile* [get_property [get_property $pin instance] ref_name]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Scan ends are left out, since they are ordinary chain flops timed at the
# shift clock, and the resets reach only the synchronizers.
proc functional_ports {direction} {
  set skipped {clk aclk rst_n aresetn scan_en scan_in* scan_out*}
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend ports $port
    }
  }
  return $ports
}

# Instances of the registers that a functional port reaches first or that
# drive one last, as a dict. Both lists come from timing paths, one per
# register that a port reaches and up to eight per output, so that no
# connectivity command is needed.
proc port_register_instances {} {
  set instances {}
  foreach path_end [find_timing_paths -from [functional_ports input] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set instances [get_full_name [get_property $pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to [functional_ports output] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 8] {
    set pin [get_property $path_end startpoint]
    if {![get_property $pin is_port]} {
      dict set instances [get_full_name [get_property $pin instance]] 1
    }
  }
  return $instances
}
