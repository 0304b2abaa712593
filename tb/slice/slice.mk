# ============================================================================
# slice.mk
# Lone-slice throughput runs, outside CI
# ============================================================================

SLICE_TPUT_DIR   := $(BUILD)/throughput_slice
SLICE_TPUT_TOP   := hbmc_slice_tput_tb
SLICE_TPUT_SEEDS := 1 2 3 4 5 6
SLICE_TPUT_FILES := $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(MEMORY_MODEL) $(SLICE_RTL) \
                    model/hbmc_ref_model.sv tb/hbmc_tb_pkg.sv tb/hbmc_tb_hbm3_check.sv tb/hbmc_tb_phy.sv \
                    tb/slice/hbmc_slice_tput_tb.sv

# The beat picked by SLICE_TPUT_CORRUPT is the 500th, well inside warm-up
SLICE_TPUT_CORRUPT := 500

.PHONY: throughput-slice throughput-slice-selftest

# ----------------------------------------------------------------------------
# One seed
# ----------------------------------------------------------------------------
# The log stays beside the figure when a run fails, so that it can be read.
$(SLICE_TPUT_DIR)/seed_%.txt: $(SLICE_TPUT_FILES)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call simulate_single,$(SLICE_TPUT_TOP),$(SLICE_TPUT_FILES) +seed=$*) > $(@D)/seed_$*.log 2>&1; \
	status=$$?; \
	echo "seed $* took $$(( $$(date +%s) - start )) s" >> $(@D)/seed_$*.log; \
	grep -q '^BENCH PASS' $(@D)/seed_$*.log && [ $$status -eq 0 ] \
	  || { echo "seed $* failed, see $(@D)/seed_$*.log"; exit 1; }
	@grep '^FIGURE lone_slice_cycles_per_cell' $(@D)/seed_$*.log > $@

# ----------------------------------------------------------------------------
# Six seeds and their mean
# ----------------------------------------------------------------------------
$(SLICE_TPUT_DIR)/summary.txt: $(foreach seed,$(SLICE_TPUT_SEEDS),$(SLICE_TPUT_DIR)/seed_$(seed).txt)
	@for seed in $(SLICE_TPUT_SEEDS); do \
	  printf 'seed %s  %s\n' $$seed "$$(awk '{print $$3}' $(SLICE_TPUT_DIR)/seed_$$seed.txt)"; \
	done > $@
	@awk '{sum += $$3} END {printf "mean    %.2f\n", sum / NR}' $@ >> $@
	@cat $@

throughput-slice: $(SLICE_TPUT_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Data check on a corrupted beat
# ----------------------------------------------------------------------------
throughput-slice-selftest: $(SLICE_TPUT_FILES)
	@mkdir -p $(SLICE_TPUT_DIR)
	@if $(call simulate_single,$(SLICE_TPUT_TOP),$(SLICE_TPUT_FILES) +seed=1 +corrupt_beat=$(SLICE_TPUT_CORRUPT)) \
	    > $(SLICE_TPUT_DIR)/selftest.log 2>&1; then \
	  echo "throughput-slice-selftest: the bench passed a corrupted beat"; exit 1; \
	fi
	@grep -m 1 'xb_rd: read .* data of write' $(SLICE_TPUT_DIR)/selftest.log \
	  || { echo "throughput-slice-selftest: the bench failed, but not on the data check"; exit 1; }
