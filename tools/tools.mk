# ============================================================================
# tools.mk
# Tool commands and options of the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTHESIZE := gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The layout tool takes OpenROAD's scripts. Each stage writes its own log,
# and tools/log_check.sh fails the stage on the messages listed there.
LAYOUT       = laypnr -exit -no_splash -no_init -threads $(THREADS) -log $(@D)/$(STAGE).log
LAYOUT_CHECK = tools/log_check.sh $(@D)/$(STAGE).log

# A session that a stage starts for a measurement, with its own output
LAYOUT_SESSION = laypnr -exit -no_splash -no_init -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_REFERENCE = gatesyn ref
EQUIV           = eqcheck --config
EQUIV_WALL      = 1800

comma := ,
empty :=
space := $(empty) $(empty)

# Proof of the placed slice against its RTL, in $(EQUIV_DIR). The reference
# and the netlist both lose the scan outputs, scan_en is held low, and the
# synthesis stages guide the search.
define equiv_slice
	cd $(EQUIV_DIR) && $(EQUIV_REFERENCE) --top $(SLICE) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings ref.findings -o in/ref.v $(addprefix $(CURDIR)/,$(1)) > ref.log 2>&1
	cp -r $(BUILD)/$(SLICE)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(SLICE)'" \
	  "verilog_design2_top: '$(SLICE)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.log 2>&1
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATE := poppy sim


# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
