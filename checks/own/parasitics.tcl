# ============================================================================
# parasitics.tcl
# Parasitics of one level as SPEF
# ============================================================================

set design $::env(OWN_DESIGN)
set spef   $::env(OWN_SPEF)
set kind   $::env(OWN_PARASITICS)

# A SPEF of an earlier run must not outlive a failed session.
file delete -force $spef

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(OWN_BLOCK_LIBS)] {
  read_liberty $lib
}
read_db $design
source $::env(KIT_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A placed level gets estimates from its placement. A routed one takes the
# flow's final extraction, which must be newer than the database.
file mkdir [file dirname $spef]
if {$kind eq "routed"} {
  set flow_spef $::env(OWN_FLOW_SPEF)
  if {![file exists $flow_spef] || [file mtime $flow_spef] < [file mtime $design]} {
    puts [format "%-4s  %-34s  %-28s  %s" FAIL parasitics/$kind "no extraction of this database" $flow_spef]
    exit 1
  }
  file copy -force $flow_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef]} {
  puts [format "%-4s  %-34s  %-28s  %s" FAIL parasitics/$kind "no SPEF" $design]
  exit 1
}
puts [format "%-4s  %-34s  %-28s  %s" PASS parasitics/$kind "[file size $spef] bytes" $spef]
