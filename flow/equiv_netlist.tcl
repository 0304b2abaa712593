# ============================================================================
# equiv_netlist.tcl
# Placed netlist without scan outputs for the equivalence check
# ============================================================================

source flow/common.tcl

# The scan outputs are rewired to the chains after synthesis, so they are
# taken off this copy and off the reference alike. The check holds scan_en
# low, which makes the scan inputs unread.
load_stage 4_place SS
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)
