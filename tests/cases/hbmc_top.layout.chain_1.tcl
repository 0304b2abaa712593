# ============================================================================
# hbmc_top.layout.chain_1.tcl
# Deliberate bad input: an aclk flop on chain 1
# ============================================================================

# The first flop after scan_in[1] is moved from its clock net to aclk's.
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

set net [net_with $nets "( PIN scan_in\[1\] )"]
for {set depth 0} {$depth < 8} {incr depth} {
  if {[regexp {\( (\S+) SI \)} $net -> flop]} {
    break
  }
  if {![regexp {\( (\S+) A \)} $net -> buffer]} {
    error "scan_in\[1\] reaches no flop"
  }
  set net [net_with $nets "( $buffer Y )"]
}

set clock_pin "( $flop CLK ) "
set clock_net [net_with $nets $clock_pin]
set aclk_net [net_with $nets "( PIN aclk ) "]
set nets [string map [list $clock_net [string map [list $clock_pin ""] $clock_net]] $nets]
set nets [string map [list $aclk_net [string map [list "( PIN aclk ) " "( PIN aclk ) $clock_pin"] $aclk_net]] $nets]
puts -nonewline [string replace $text $start $end $nets]
