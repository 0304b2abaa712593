# ============================================================================
# Makefile
# Build and run the Murphi models
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
THREADS    ?= 4
TIME_LIMIT ?= 300
BUILD      ?= ../../build/model
MODELS     := read_order read_ports sched_pipe sched_refresh

.PHONY: all clean rumur-present $(addprefix run-,$(MODELS))
.SECONDARY:

all: $(addprefix run-,$(MODELS))

rumur-present:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }

$(BUILD)/%.c: %.m | rumur-present
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

# The port run of the read model has three slices on the two read ports.
# A stalled port may leave the model with nothing to do, which is not a
# fault, so deadlock detection is off and its liveness properties check
# progress instead.
$(BUILD)/read_ports.m: read_order.m
	mkdir -p $(BUILD)
	sed -e 's/^  SLICES       : 1;/  SLICES       : 3;/' \
	    -e 's/^  WRITES       : true;/  WRITES       : false;/' \
	    -e 's/^  OUTSTANDING  : POINTERS;/  OUTSTANDING  : 3;/' \
	    -e 's/^  READ_RING    : 4;/  READ_RING    : 2;/' $< > $@

$(BUILD)/read_ports.c: $(BUILD)/read_ports.m | rumur-present
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

# The refresh run of the pipeline model holds at most two requests.
$(BUILD)/sched_refresh.m: sched_pipe.m
	mkdir -p $(BUILD)
	sed -e 's/^  REFRESH         : false;/  REFRESH         : true;/' \
	    -e 's/^  OUTSTANDING     : BANKS + CELLS;/  OUTSTANDING     : 2;/' $< > $@

$(BUILD)/sched_refresh.c: $(BUILD)/sched_refresh.m | rumur-present
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or ends without the verifier's all-clear fails.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/% | rumur-present
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -v "^	 " $(BUILD)/$*.log | grep -v "^$$" | tail -n 40; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status)"; \
	  exit 1; \
	fi; \
	echo "model $*: PASS"

clean:
	rm -f $(addprefix $(BUILD)/,$(MODELS) $(MODELS:=.c) $(MODELS:=.log) read_ports.m sched_refresh.m)
