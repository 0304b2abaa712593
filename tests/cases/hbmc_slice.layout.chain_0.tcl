# ============================================================================
# hbmc_slice.layout.chain_0.tcl
# Deliberate bad input: chain 0 cut at its first flop
# ============================================================================

set text [read stdin]
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set nets [string range $text $start $end]

proc net_with {nets pin} {
  set at [string first $pin $nets]
  if {$at < 0} {
    error "no net holds $pin"
  }
  set from [string last "\n    - " $nets $at]
  set to [string first ";" $nets $at]
  string range $nets $from $to
}

set net [net_with $nets "( PIN scan_in\[0\] )"]
for {set depth 0} {$depth < 8} {incr depth} {
  if {[regexp {\( (\S+) SI \)} $net -> flop]} {
    break
  }
  if {![regexp {\( (\S+) A \)} $net -> buffer]} {
    error "scan_in\[0\] reaches no flop"
  }
  set net [net_with $nets "( $buffer Y )"]
}

set cut [string map [list "( $flop SI ) " ""] $net]
set nets [string map [list $net $cut] $nets]
puts -nonewline [string replace $text $start $end $nets]
