# ============================================================================
# budget_derivation.tcl
# Slice port budgets measured from the routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Combining the corners
# ----------------------------------------------------------------------------
# Run with OWN_BUDGET_TABLES set, in plain tclsh, this reads the tables of
# the corner runs and prints one set of budgets for every slice, both
# corners, setup and hold. Each figure is rounded away from the slice by
# the margin and then to the next 10 ps.
if {[info exists ::env(OWN_BUDGET_TABLES)]} {
  set margin $::env(OWN_BUDGET_MARGIN)
  set worst {}
  foreach table $::env(OWN_BUDGET_TABLES) {
    set file [open $table]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] < 5 || [lindex $line 0] ne "figure"} {
        continue
      }
      lassign $line -> corner instance group bound delay pin
      set key [list $group $bound]
      if {![dict exists $worst $key] ||
          ($bound eq "max" && $delay > [lindex [dict get $worst $key] 0]) ||
          ($bound eq "min" && $delay < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $delay $corner $pin]
      }
    }
    close $file
  }
  puts [format "%-12s %-5s %9s %9s  %-5s %s" group bound measured budget worst pin]
  dict for {key found} $worst {
    lassign $key group bound
    lassign $found delay corner pin
    if {$bound eq "max"} {
      set budget [expr {int(ceil(($delay + $margin) / 10.0)) * 10}]
    } else {
      set budget [expr {int(floor(($delay - $margin) / 10.0)) * 10}]
    }
    puts [format "%-12s %-5s %9.1f %9d  %-5s %s" $group $bound $delay $budget $corner $pin]
  }
  exit 0
}

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
source checks/own/flat_design.tcl

set table $::env(OWN_BUDGET_TABLE)
load_flat_design func
puts "slice port budgets measured, corner $corner, [parasitics_note]"
set period      [get_property [get_clocks clk] period]
set setup_uncertainty 35
set hold_uncertainty  10

# Top side of a slice pin, counted from the mean clock arrival at that
# slice's registers: an input's arrival, or for an output the time that the
# top needs from the pin to its capture, as an output delay.
proc top_side {pin direction bound mean} {
  switch $direction,$bound {
    input,max  { expr {[get_property $pin arrival_max] - $mean} }
    input,min  { expr {[get_property $pin arrival_min] - $mean} }
    output,max { expr {$::period + $mean - $::setup_uncertainty - [get_property $pin required_max]} }
    output,min { expr {$mean + $::hold_uncertainty - [get_property $pin required_min]} }
  }
}

# Parts of the top side of one path, from the timer's own report. Cells
# inside the slice are the slice's side and are left out. For an output the
# parts run from the pin to the capture, and the capture clock counts
# against the slice mean.
proc path_parts {pin direction bound mean} {
  sta::with_output_to_variable text {
    report_checks -path_delay $bound -through $pin -format full_clock_expanded -fields {input_pins} -digits 2
  }
  set parts [dict create launch 0.0 clock_to_q 0.0 external 0.0 band 0.0 hold 0.0 repeaters 0.0 \
    logic 0.0 wire 0.0 capture 0.0 library 0.0]
  set slice    [lindex [split [get_full_name $pin] /] 0]
  set section  clock
  set clock_time 0.0
  set in_slice   0
  set line_pattern {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      set section required
      continue
    }
    set timed [regexp $line_pattern $line -> delay time name cell]

    # Launch clock, up to the launching register or the port's delay
    if {$section eq "clock"} {
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*input external delay} $line -> delay]} {
        dict set parts launch [expr {$clock_time - $mean}]
        dict set parts external $delay
        set section data
      } elseif {$timed && [regexp {/(QN|Q)$} $name] && [regexp {^(SDF|DFF)} $cell]} {
        if {$direction eq "input"} {
          dict set parts launch [expr {$clock_time - $mean}]
          dict set parts clock_to_q $delay
        }
        set section data
      } elseif {$timed} {
        set clock_time $time
      }
      continue
    }

    # Data path, the top's cells and wires only
    if {$section eq "data"} {
      if {!$timed} {
        continue
      }
      if {[string match $slice/* $name]} {
        set in_slice 1
        continue
      }
      if {$direction eq "input" ? $in_slice : !$in_slice} {
        continue
      }
      set instance [lindex [split $name /] 0]
      if {$cell in {in out} || ![regexp {/(Y|Q|QN|CON|SN)$} $name]} {
        set part wire
      } elseif {[regexp {^(input|output)\d+$} $instance]} {
        set part band
      } elseif {[string match hold* $instance]} {
        set part hold
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set part repeaters
      } else {
        set part logic
      }
      dict set parts $part [expr {[dict get $parts $part] + $delay}]
      continue
    }

    # Capture clock, counted against the slice mean
    if {$direction eq "input"} {
      continue
    }
    set offset [expr {$bound eq "max" ? $::period : 0.0}]
    if {$timed} {
      dict set parts capture [expr {$mean - ($time - $offset)}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set parts capture [expr {[dict get $parts capture] - $delay}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> delay]} {
      dict set parts external [expr {-$delay}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library (setup|hold) time} $line -> delay]} {
      dict set parts library [expr {-$delay}]
    }
  }
  return $parts
}

proc group_of {pin} {
  set name [get_property $pin lib_pin_name]
  set direction [get_property $pin direction]
  foreach prefix {xb_ dfi_} {
    if {[string match $prefix* $name]} {
      return [list [string trimright $prefix _]_$direction $direction]
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Figures of every slice
# ----------------------------------------------------------------------------
set output [open $table w]
set part_names {launch clock_to_q external band hold repeaters logic wire capture library rest}
puts [format "%-9s %-11s %-4s %8s  %s" slice group kind figure "parts (ps): $part_names"]
foreach instance $slice_names {
  set registers {}
  foreach pin [sink_pins clk $instance] {
    if {![is_macro_pin $pin]} {
      lappend registers [clock_arrival $pin]
    }
  }
  set mean [mean $registers]
  puts $output [format "mean %s %s %.1f" $corner $instance $mean]

  set worst {}
  foreach pin [get_pins $instance/*] {
    set found [group_of $pin]
    if {![llength $found]} {
      continue
    }
    lassign $found group direction
    foreach bound {max min} {
      set delay [top_side $pin $direction $bound $mean]
      if {![string is double -strict $delay]} {
        continue
      }
      set key [list $group $bound]
      if {![dict exists $worst $key] ||
          ($bound eq "max" && $delay > [lindex [dict get $worst $key] 0]) ||
          ($bound eq "min" && $delay < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $delay $pin $direction]
      }
    }
  }

  dict for {key found} $worst {
    lassign $key group bound
    lassign $found delay pin direction
    set parts [path_parts $pin $direction $bound $mean]
    dict set parts rest [expr {$delay - [tcl::mathop::+ {*}[dict values $parts]]}]
    set values [lmap part $part_names {format %.1f [dict get $parts $part]}]
    puts [format "%-9s %-11s %-4s %8.1f  %s  %s" $instance $group $bound $delay $values [get_full_name $pin]]
    puts $output [list figure $corner $instance $group $bound [format %.1f $delay] [get_full_name $pin] $values]
  }
}
close $output
exit 0
