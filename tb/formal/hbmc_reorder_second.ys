# ============================================================================
# hbmc_reorder_second.ys
# Equivalence of the second cell's clear value mutant
# ============================================================================

# Both buffers start from one reset, so registers of the same name are
# matched, and the macros are stand-ins that record their accesses.
plugin -i slang
read_slang --top hbmc_reorder --top hbmc_reorder_mutant tb/formal/hbmc_sram_record.sv rtl/slice/hbmc_reorder.sv build/formal/hbmc_reorder_mutant.sv tb/formal/hbmc_reorder_seen.sv
proc
memory -nomap
memory_map
opt_clean
equiv_make -blacklist build/formal/hbmc_reorder_second.blacklist hbmc_reorder hbmc_reorder_mutant equiv
hierarchy -top equiv
equiv_simple -seq 8
equiv_induct -seq 8
equiv_status -assert
