# ============================================================================
# slice_budgets.tcl
# Top side of each slice port against its budget
# ============================================================================

source checks/own/flat_design.tcl

set slice_sdc $::env(OWN_SLICE_SDC)
set prefixes  {xb_ dfi_}
require_files $slice_sdc

# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------
# The slice SDC is run in a bare interpreter that records each port delay by
# pattern, so the budgets are the ones the slice was built to.
set reader [interp create]
$reader eval {
  set budgets {}
  set uncertainty {setup 0.0 hold 0.0}
  proc get_ports {patterns} { return $patterns }
  proc get_clocks {args} { return clk }
  proc all_inputs {} { return {} }
  proc all_outputs {} { return {} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc source {file} {}
  proc record {direction arguments} {
    set patterns [lindex $arguments end]
    set value [lindex $arguments end-1]
    set bound [expr {"-min" in $arguments ? "min" : "max"}]
    foreach pattern $patterns {
      dict set ::budgets $direction $pattern $bound $value
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  proc set_clock_uncertainty {args} {
    dict set ::uncertainty [string trimleft [lindex $args 0] -] [lindex $args 1]
  }
  proc unknown {args} {}
}
set file [open $slice_sdc]
$reader eval [read $file]
close $file
set budgets     [$reader eval {set budgets}]
set uncertainty [$reader eval {set uncertainty}]
interp delete $reader
if {![dict size $budgets]} {
  report 0 budgets "none read" $slice_sdc
  finish
}

load_flat_design func
puts "slice port budgets, mode func, corner $corner, [parasitics_note]"
set period [get_property [get_clocks clk] period]

# ----------------------------------------------------------------------------
# Top-side delays
# ----------------------------------------------------------------------------
# An input's top side is its arrival at the slice pin after the mean clock
# arrival at that slice's registers. An output's is the time that the top
# takes from the pin to its capture, read off the required time at the pin.
# Early (min) figures are held to the -min budgets the same way.
proc top_side {pin direction bound mean} {
  set setup [dict get $::uncertainty setup]
  set hold  [dict get $::uncertainty hold]
  switch $direction,$bound {
    input,max  { expr {[get_property $pin arrival_max] - $mean} }
    input,min  { expr {[get_property $pin arrival_min] - $mean} }
    output,max { expr {$::period + $mean - $setup - [get_property $pin required_max]} }
    output,min { expr {$mean + $hold - [get_property $pin required_min]} }
  }
}

foreach instance $slice_names {
  set registers {}
  foreach pin [sink_pins clk $instance] {
    if {![is_macro_pin $pin]} {
      lappend registers [clock_arrival $pin]
    }
  }
  if {![llength $registers]} {
    report 0 $instance/registers "none" "clock pins in the slice"
    continue
  }
  set mean [mean $registers]

  dict for {direction patterns} $budgets {
    foreach prefix $prefixes {
      foreach bound {max min} {
        set worst ""
        set count 0
        dict for {pattern limits} $patterns {
          if {![string match $prefix* $pattern] || ![dict exists $limits $bound]} {
            continue
          }
          set limit [dict get $limits $bound]
          foreach pin [get_pins -quiet $instance/$pattern] {
            incr count
            set delay [top_side $pin $direction $bound $mean]
            if {![string is double -strict $delay]} {
              report 0 $instance/[get_property $pin lib_pin_name] "not timed" "a path from or to the top"
              continue
            }
            set margin [expr {$bound eq "max" ? $limit - $delay : $delay - $limit}]
            if {$worst eq "" || $margin < [lindex $worst 0]} {
              set worst [list $margin $delay $limit [get_full_name $pin]]
            }
          }
        }
        set item $instance/$prefix$direction/$bound/$corner
        if {!$count} {
          report 0 $item "no pins" "slice pins of the budget"
          continue
        }
        if {$worst eq ""} {
          continue
        }
        lassign $worst margin delay limit name
        set words [expr {$bound eq "max" ? "at most" : "at least"}]
        report [expr {$margin >= 0}] $item [format "%.1f ps" $delay] \
          [format "%s %.0f ps, %d pins, worst %s" $words $limit $count $name]
      }
    }
  }
}

finish
