# ============================================================================
# hbmc_top.layout.channels.tcl
# Deliberate bad input: u_slice1 moved 6 um east
# ============================================================================

set text [read stdin]
if {![regexp {\n    - u_slice1 hbmc_slice \+ FIXED \( ([0-9]+) ([0-9]+) \)} $text line x y]} {
  error "no u_slice1 in the layout"
}
set moved [string map [list "( $x $y )" "( [expr {$x + 6048}] $y )"] $line]
puts -nonewline [string map [list $line $moved] $text]
