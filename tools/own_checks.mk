# ============================================================================
# own_checks.mk
# Simulator commands of the project's own checks
# ============================================================================

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate_netlist,TOP,FILES) runs a gate-level bench from X with the
# cell models' timing left out. $(call simulate_rtl,TOP,FILES) runs an RTL
# bench in four states. Both exit non-zero on $error.
simulate_netlist = $(SIMULATE) -nospecify --threads $(THREADS) --seed 1 --top $(1) $(2)
simulate_rtl     = $(SIMULATE) -nospecify --seed 1 --top $(1) $(2)

# $(call simulate_single,TOP,FILES) runs an RTL bench on one thread, for
# runs that go side by side.
simulate_single  = $(SIMULATE) -nospecify --threads 1 --build-threads 1 --seed 1 --top $(1) $(2)

# A file list argument, read by the simulator
simulate_file_list = -f $(1)
