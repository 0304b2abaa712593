# ============================================================================
# hbmc_sched_col_addr.ys
# Equivalence of the column address load mutant
# ============================================================================

# Both views start from one reset, so every register with the same name
# is matched. The column address registers and the beat fields of the
# read return queue differ while unused, so they are left unmatched.
plugin -i slang
read_slang --top hbmc_sched_view --top hbmc_sched_view_mutant rtl/common/hbmc_pkg.sv rtl/slice/hbmc_sched.sv rtl/slice/hbmc_dfi.sv build/formal/hbmc_sched_mutant.sv tb/formal/hbmc_sched_view.sv build/formal/hbmc_sched_view_mutant.sv
proc
memory -nomap
memory_map
opt_clean
equiv_make -blacklist build/formal/hbmc_sched_col_addr.blacklist hbmc_sched_view hbmc_sched_view_mutant equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
