# ============================================================================
# port_groups.tcl
# Flat port register arrivals by slice and top
# ============================================================================

source checks/own/flat_design.tcl

load_flat_design func
propagate_clocks
set port_instances [port_register_instances]

foreach clock {clk aclk} {
  set groups {}
  foreach pin [sink_pins $clock] {
    set instance [get_full_name [get_property $pin instance]]
    if {![dict exists $port_instances $instance]} {
      continue
    }
    set group top
    regexp {^(u_slice[0-9])/} $instance -> group
    dict lappend groups $group [clock_arrival $pin]
  }
  dict for {group arrivals} $groups {
    puts [format "port_group %s %s %d %.1f %.1f %.1f" $clock $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
exit 0
