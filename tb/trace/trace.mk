# ============================================================================
# trace.mk
# Workload runs with the slot, batch and port trace, outside CI
# ============================================================================

TRACE_DIR   := $(BUILD)/trace
TRACE_SEEDS := 1 2 3 4 5 6
TRACE_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
                 print(" ".join(d["files"] + d["bench"]["files"]))') tb/trace/hbmc_tb_traced.sv

.PHONY: trace-workload

# The bench of sign-off, built by Verilator with the trace as its top. Each
# seed's run prints its FIGURE and TRACE lines, and the summary averages
# the four slices of seed 1.
$(TRACE_DIR)/obj/Vhbmc_tb_traced: $(TRACE_FILES) design.json
	@mkdir -p $(TRACE_DIR)
	verilator --binary --timing -j $(THREADS) -O2 -Wno-fatal -Wno-lint -Wno-style --top-module hbmc_tb_traced \
	  -Mdir $(TRACE_DIR)/obj $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(TRACE_FILES) \
	  > $(TRACE_DIR)/build.log 2>&1

$(TRACE_DIR)/workload_%.log: $(TRACE_DIR)/obj/Vhbmc_tb_traced
	$< +test=workload +seed=$* > $@ 2>&1
	@grep -q '^BENCH PASS' $@ || { echo "$@: the workload run failed"; tail -5 $@; exit 1; }

trace-workload: $(foreach seed,$(TRACE_SEEDS),$(TRACE_DIR)/workload_$(seed).log) scripts/trace_summary.py
	python3 scripts/trace_summary.py $(TRACE_DIR) $(TRACE_SEEDS)
