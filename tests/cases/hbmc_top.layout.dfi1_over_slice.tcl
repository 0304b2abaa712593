# ============================================================================
# hbmc_top.layout.dfi1_over_slice.tcl
# Deliberate bad input: dfi1_rddata[255] off its slice pin
# ============================================================================

# The last port of the bump order moves east, so only its alignment breaks.
set text [read stdin]
set pattern {\n    - dfi1_rddata\[255\] \+ NET [^;]*\+ FIXED \( ([0-9]+) ([0-9]+) \)}
if {![regexp $pattern $text entry x y]} {
  error "no dfi1_rddata\[255\] pin in the layout"
}
set moved [string map [list "FIXED ( $x $y )" "FIXED ( [expr {$x + 100}] $y )"] $entry]
puts -nonewline [string map [list $entry $moved] $text]
