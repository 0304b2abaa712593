# ============================================================================
# flat_clock.tcl
# Flat clock insertion, skew and port register arrival
# ============================================================================

source checks/own/flat_design.tcl

load_flat_design func
propagate_clocks
puts "flat clock tree, corner $corner, [parasitics_note]"
if {$parasitics ne "routed"} {
  report 0 tree/$corner "not built" "a routed database"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit 590.0
set skew_limit      100.0
set port_window     {565.0 590.0}
set port_spread     25.0
set macro_count     36

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Scan ends are left out, since they are ordinary chain flops timed at the
# shift clock, and the resets reach only the synchronizers.
set skipped {clk aclk rst_n aresetn scan_en scan_in* scan_out*}
proc functional_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $::skipped {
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

# Both lists come from timing paths, one per register that a port reaches
# and up to eight per output, so that no connectivity command is needed.
set port_instances {}
foreach path_end [find_timing_paths -from [functional_ports input] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_instances [get_full_name [get_property $pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [functional_ports output] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 8] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_instances [get_full_name [get_property $pin instance]] 1
  }
}

# ----------------------------------------------------------------------------
# Insertion and skew per clock
# ----------------------------------------------------------------------------
set macro_pins 0
foreach clock {clk aclk} {
  set arrivals {}
  set port_arrivals {}
  set latest ""
  set latest_time -1e30
  foreach pin [sink_pins $clock] {
    set time [clock_arrival $pin]
    lappend arrivals $time
    if {$time > $latest_time} {
      set latest_time $time
      set latest [get_full_name $pin]
    }
    if {[is_macro_pin $pin]} {
      incr macro_pins
    }
    if {[dict exists $port_instances [get_full_name [get_property $pin instance]]]} {
      lappend port_arrivals $time
    }
  }
  if {![llength $arrivals]} {
    report 0 sinks/$clock/$corner "none" "clock pins of flops and macros"
    continue
  }

  set insertion [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
  report [expr {$insertion <= $insertion_limit}] insertion/$clock/$corner \
    [format "%.1f ps" $insertion] [format "at most %.0f ps, %d sinks, latest %s" $insertion_limit [llength $arrivals] $latest]
  report [expr {$skew <= $skew_limit}] skew/$clock/$corner [format "%.1f ps" $skew] [format "at most %.0f ps" $skew_limit]

  if {![llength $port_arrivals]} {
    report 0 port_registers/$clock/$corner "none found" "registers on port paths"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$port_arrivals]
  set last     [tcl::mathfunc::max {*}$port_arrivals]
  set average  [mean $port_arrivals]
  set spread   [expr {max($last - $average, $average - $earliest)}]
  report [expr {$spread <= $port_spread}] port_spread/$clock/$corner \
    [format "%.1f ps" $spread] [format "at most %.0f ps from the mean %.1f ps" $port_spread $average]

  # The window is the neighbours' port flop depth, given at SS.
  if {$corner eq "SS"} {
    lassign $port_window low high
    report [expr {$earliest >= $low && $last <= $high}] port_window/$clock/$corner \
      [format "%.1f to %.1f ps" $earliest $last] [format "%.0f to %.0f ps, %d registers" $low $high [llength $port_arrivals]]
  }
}

# Every macro has a read and a write clock pin.
report [expr {$macro_pins == 2 * $macro_count}] macro_pins/$corner $macro_pins "[expr {2 * $macro_count}] on the trees"

finish
