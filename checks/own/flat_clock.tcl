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
# Insertion and skew per clock
# ----------------------------------------------------------------------------
set port_instances [port_register_instances]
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
