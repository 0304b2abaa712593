# ============================================================================
# own.mk
# Project checks beyond the sign-off command
# ============================================================================

include tools/own_checks.mk

OWN_DIR      := $(BUILD)/own
OWN_RESULTS  := $(OWN_DIR)/results
OWN_SELFTEST := $(OWN_DIR)/selftest
OWN_SCRIPTS  := checks/own
OWN_TIMEOUT  := 900
SIGNOFF_DIR  := $(BUILD)/signoff
SLICE_COPIES := 4
CELL_MODELS  := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT)/verilog/stdcell/empty.v
MODEL_DIR    := $(OWN_DIR)/cells
MEMORY_MODEL := sim/fakeregfile_128x64.sv
SCAN_BENCH   := tb/scan/hbmc_scan_shift.sv
XCHECK_BENCH := tb/xcheck/hbmc_xcheck_tb.sv
XCHECK_TESTS := idle traffic
OWN_CORNERS  := SS FF

.PHONY: own-checks own-checks-selftest own-flat-timing own-flat-clock own-slice-budgets \
        own-slvt own-ir own-scan own-xcheck

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# OWN_PARASITICS=routed reads the final databases and netlists of both levels
# and fails where one is missing. OWN_PARASITICS=estimate reads the placed
# ones with placement estimates and ideal clocks. By default the final ones
# are read once both levels have them all.
FINAL_FILES    := $(foreach level,$(LEVELS),$(foreach type,odb def v,$(BUILD)/$(level)/6_final.$(type)))
OWN_PARASITICS ?= $(if $(filter-out $(wildcard $(FINAL_FILES)),$(FINAL_FILES)),estimate,routed)
OWN_STAGE      := $(if $(filter routed,$(OWN_PARASITICS)),6_final,4_place)

own_file = $(BUILD)/$(1)/$(OWN_STAGE).$(2)
own_spef = $(OWN_DIR)/$(OWN_PARASITICS)/$(1).spef

# Files of one level that the checks read. A routed level is also read
# with the flow's final extraction, which only the views' rules make
# otherwise.
own_inputs = $(foreach type,odb def v,$(call own_file,$(1),$(type))) \
  $(if $(filter routed,$(OWN_PARASITICS)),$(BUILD)/$(1)/6_final.spef)

# The layout stages write their DEF and netlist beside the database.
$(foreach level,$(LEVELS),$(foreach file,4_place.def 4_place.v 6_final.def, \
  $(eval $(BUILD)/$(level)/$(file): $(BUILD)/$(level)/$(basename $(file)).odb ;)))

# ----------------------------------------------------------------------------
# Running a check
# ----------------------------------------------------------------------------
# Every command runs under a time limit and leaves its exit code beside its
# output, so that own-checks reports every check before it fails. Each rule
# depends on the flow's files that it reads, so that make builds them from
# an empty build folder and remakes none whose inputs kept their content.
define own_run
	@mkdir -p $(@D)
	@{ timeout $(OWN_TIMEOUT) $(1); code=$$?; \
	   if [ $$code -eq 124 ]; then echo "FAIL  timeout  over $(OWN_TIMEOUT) s"; fi; \
	   echo $$code > $(basename $@).code; } > $@ 2>&1
endef

# The layout tool's log check fails a session on errors that its output
# may not show.
define own_layout_run
	$(call own_run,$(LAYOUT) $(1))
	@$(LAYOUT_CHECK) >> $@ 2>&1 || echo 1 > $(basename $@).code
endef

# Names the results whose exit code is not 0 or is missing
own_failed = for result in $(1); do [ "$$(cat $${result%.txt}.code 2>/dev/null)" = 0 ] || echo $$result; done

# Prints results and fails if any check failed
own_report = @cat $(1); [ -z "$$($(call own_failed,$(1)))" ]

# ----------------------------------------------------------------------------
# Parasitics of each level
# ----------------------------------------------------------------------------
# A routed level is timed on the flow's final extraction, the one that the
# ECO, the views and sign-off read. The layout tool's own extraction puts
# the top's port registers 13 ps later and would move the clock window.
define own_parasitics_rules

$(OWN_RESULTS)/parasitics_$(1).txt: STAGE = parasitics_$(1)
$(OWN_RESULTS)/parasitics_$(1).txt: $(call own_inputs,$(1)) $(2) FORCE
	$$(call own_layout_run,$(OWN_SCRIPTS)/parasitics.tcl)

$(OWN_RESULTS)/parasitics_$(1).txt: export OWN_DESIGN     = $(call own_file,$(1),odb)
$(OWN_RESULTS)/parasitics_$(1).txt: export OWN_SPEF       = $(call own_spef,$(1))
$(OWN_RESULTS)/parasitics_$(1).txt: export OWN_PARASITICS = $(OWN_PARASITICS)
$(OWN_RESULTS)/parasitics_$(1).txt: export OWN_BLOCK_LIBS = $(2)
$(OWN_RESULTS)/parasitics_$(1).txt: export OWN_FLOW_SPEF  = $(BUILD)/$(1)/6_final.spef

endef

$(eval $(call own_parasitics_rules,$(SLICE),))
$(eval $(call own_parasitics_rules,$(TOP),$(BUILD)/$(SLICE)/$(SLICE)_SS.lib))

OWN_PARASITICS_RUNS := $(foreach level,$(LEVELS),$(OWN_RESULTS)/parasitics_$(level).txt)

# ----------------------------------------------------------------------------
# Flat timing, clock tree and slice budgets
# ----------------------------------------------------------------------------
# $(call own_flat_environment,TARGET,CORNER,MODE,SDC_DIR,SLICE_SDC)
define own_flat_environment

$(1): export OWN_CORNER        = $(2)
$(1): export OWN_MODE          = $(3)
$(1): export OWN_PARASITICS    = $(OWN_PARASITICS)
$(1): export OWN_SLICE_NETLIST = $(call own_file,$(SLICE),v)
$(1): export OWN_TOP_NETLIST   = $(call own_file,$(TOP),v)
$(1): export OWN_SLICE_SPEF    = $(call own_spef,$(SLICE))
$(1): export OWN_TOP_SPEF      = $(call own_spef,$(TOP))
$(1): export OWN_SDC_DIR       = $(4)
$(1): export OWN_SLICE_SDC     = $(5)

endef

define own_flat_rules

$(OWN_RESULTS)/$(1).txt: STAGE = $(1)
$(OWN_RESULTS)/$(1).txt: $(OWN_PARASITICS_RUNS) FORCE
	$$(call own_layout_run,$(OWN_SCRIPTS)/$(2).tcl)

$(call own_flat_environment,$(OWN_RESULTS)/$(1).txt,$(3),$(4),constraints,constraints/$(SLICE).func.sdc)

endef

FLAT_TIMING_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(OWN_CORNERS),flat_timing_$(mode)_$(corner)))
FLAT_CLOCK_RUNS  := $(foreach corner,$(OWN_CORNERS),flat_clock_$(corner))

$(foreach mode,$(MODES),$(foreach corner,$(OWN_CORNERS), \
  $(eval $(call own_flat_rules,flat_timing_$(mode)_$(corner),flat_timing,$(corner),$(mode)))))
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_rules,flat_clock_$(corner),flat_clock,$(corner),func)))
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_rules,slice_budgets_$(corner),slice_budgets,$(corner),func)))

# ----------------------------------------------------------------------------
# Slice budgets from the routed top
# ----------------------------------------------------------------------------
# Each corner's run measures the top side of every slice pin and splits the
# worst path of each group into its parts. The corners are then combined
# into one set, with the margin below added on the slice's side.
BUDGET_MARGIN := 30
BUDGET_TABLES := $(foreach corner,$(OWN_CORNERS),$(OWN_RESULTS)/budget_$(corner).table)

define own_budget_rules

$(OWN_RESULTS)/budget_$(1).txt: STAGE = budget_$(1)
$(OWN_RESULTS)/budget_$(1).txt: $(OWN_PARASITICS_RUNS) FORCE
	$$(call own_layout_run,$(OWN_SCRIPTS)/budget_derivation.tcl)

$(OWN_RESULTS)/budget_$(1).txt: export OWN_BUDGET_TABLE = $(OWN_RESULTS)/budget_$(1).table
$(call own_flat_environment,$(OWN_RESULTS)/budget_$(1).txt,$(1),func,constraints,constraints/$(SLICE).func.sdc)

endef

$(foreach corner,$(OWN_CORNERS),$(eval $(call own_budget_rules,$(corner))))

own-budget-derivation: $(foreach corner,$(OWN_CORNERS),$(OWN_RESULTS)/budget_$(corner).txt)
	@cat $^
	@[ -z "$$($(call own_failed,$^))" ]
	OWN_BUDGET_TABLES="$(BUDGET_TABLES)" OWN_BUDGET_MARGIN=$(BUDGET_MARGIN) tclsh $(OWN_SCRIPTS)/budget_derivation.tcl

.PHONY: own-budget-derivation

# ----------------------------------------------------------------------------
# SLVT share and IR drop
# ----------------------------------------------------------------------------
$(OWN_RESULTS)/slvt_share.txt: $(foreach level,$(LEVELS),$(call own_file,$(level),def)) FORCE
	$(call own_run,python3 $(OWN_SCRIPTS)/slvt_share.py $(call own_file,$(SLICE),def) \
	  $(call own_file,$(TOP),def) $(SLICE_COPIES))

$(OWN_RESULTS)/ir_sum.txt: FORCE
	$(call own_run,python3 $(OWN_SCRIPTS)/ir_sum.py $(SIGNOFF_DIR)/$(TOP)/report.json $(SIGNOFF_DIR)/$(SLICE)/report.json)

# ----------------------------------------------------------------------------
# Scan shift of every chain
# ----------------------------------------------------------------------------
# The kit has models of its RVT cells only, so the other flavours are
# renamed copies made at run time.
$(MODEL_DIR)/cells.f: $(OWN_SCRIPTS)/cell_models.py $(CELL_MODELS)
	python3 $(OWN_SCRIPTS)/cell_models.py $(@D) $(CELL_MODELS)

scan_chain_count = $(if $(filter $(TOP),$(1)),12,2)
scan_netlists    = $(call own_file,$(1),v) $(if $(filter $(TOP),$(1)),$(call own_file,$(SLICE),v))

# $(call scan_commands,LEVEL,NETLISTS,FOLDER): chains traced from the
# netlists, then shifted through them
scan_commands = python3 $(OWN_SCRIPTS)/scan_chains.py --top $(1) --chains $(call scan_chain_count,$(1)) \
    --plusargs $(3)/$(1).plusargs $(2) \
  && $(call simulate_netlist,$(1)_scan_tb,$(call simulate_file_list,$(MODEL_DIR)/cells.f) \
    $(MEMORY_MODEL) $(2) $(SCAN_BENCH) tb/scan/$(1)_scan_tb.sv $$(cat $(3)/$(1).plusargs))

$(OWN_RESULTS)/scan_%.txt: $(MODEL_DIR)/cells.f FORCE
	$(call own_run,sh -c '$(call scan_commands,$*,$(call scan_netlists,$*),$(@D))')

$(foreach level,$(LEVELS),$(eval $(OWN_RESULTS)/scan_$(level).txt: $(call scan_netlists,$(level))))

# ----------------------------------------------------------------------------
# Four-state control outputs
# ----------------------------------------------------------------------------
# The RTL instantiates the kit's clock gate, whose model comes with it.
XCHECK_FILES = $(filter %_SEQ_RVT_TT_220101.v,$(CELL_MODELS)) $(MEMORY_MODEL)

$(OWN_RESULTS)/xcheck_%.txt: $(TOP_RTL) $(XCHECK_BENCH) FORCE
	$(call own_run,$(call simulate_rtl,hbmc_xcheck_tb,$(XCHECK_FILES) $(TOP_RTL) $(XCHECK_BENCH) +test=$*))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
OWN_TIMING_RESULTS := $(foreach run,$(FLAT_TIMING_RUNS),$(OWN_RESULTS)/$(run).txt)
OWN_CLOCK_RESULTS  := $(foreach run,$(FLAT_CLOCK_RUNS),$(OWN_RESULTS)/$(run).txt)
OWN_SCAN_RESULTS   := $(foreach level,$(LEVELS),$(OWN_RESULTS)/scan_$(level).txt)
OWN_XCHECK_RESULTS := $(foreach test,$(XCHECK_TESTS),$(OWN_RESULTS)/xcheck_$(test).txt)
OWN_BUDGET_RESULTS := $(foreach corner,$(OWN_CORNERS),$(OWN_RESULTS)/slice_budgets_$(corner).txt)
OWN_RESULT_FILES   := $(OWN_PARASITICS_RUNS) $(OWN_TIMING_RESULTS) $(OWN_CLOCK_RESULTS) \
                      $(OWN_BUDGET_RESULTS) $(OWN_RESULTS)/slvt_share.txt \
                      $(OWN_RESULTS)/ir_sum.txt $(OWN_SCAN_RESULTS) $(OWN_XCHECK_RESULTS)

own-flat-timing:   $(OWN_TIMING_RESULTS)                ; $(call own_report,$^)
own-flat-clock:    $(OWN_CLOCK_RESULTS)                 ; $(call own_report,$^)
own-slice-budgets: $(OWN_BUDGET_RESULTS)                ; $(call own_report,$^)
own-slvt:          $(OWN_RESULTS)/slvt_share.txt        ; $(call own_report,$^)
own-ir:            $(OWN_RESULTS)/ir_sum.txt            ; $(call own_report,$^)
own-scan:          $(OWN_SCAN_RESULTS)                  ; $(call own_report,$^)
own-xcheck:        $(OWN_XCHECK_RESULTS)                ; $(call own_report,$^)

own-checks: $(OWN_RESULT_FILES)
	@for result in $^; do echo "== $$result"; grep -E '^(PASS|FAIL) |^ ' $$result || tail -5 $$result; done
	@failed=$$($(call own_failed,$^)); \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL ($(OWN_PARASITICS)) in" $$failed; exit 1; fi; \
	echo "own-checks: PASS ($(OWN_PARASITICS))"

# ----------------------------------------------------------------------------
# Deliberate bad inputs
# ----------------------------------------------------------------------------
# Each case tests/cases/own_NAME.sh edits a copy of one input of a check,
# which must then fail on the named item. An edit that changes nothing
# fails the case.
OWN_CASES := flat_timing flat_clock slice_budgets slvt_share ir_sum scan xcheck

own_case_dir = $(OWN_SELFTEST)/$(1)

# $(call own_edit,CASE,INPUT,COPY)
define own_edit
	@rm -rf $(call own_case_dir,$(1)) && mkdir -p $(call own_case_dir,$(1))
	@sh tests/cases/own_$(1).sh < $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "own_$(1): the edit changed nothing"; exit 1; fi
endef

# $(call own_expect_failure,CASE,ITEM,COMMAND)
define own_expect_failure
	@if timeout $(OWN_TIMEOUT) $(3) > $(OWN_SELFTEST)/$(1).txt 2>&1; then \
	  echo "own_$(1): the check passed a bad input"; exit 1; \
	fi
	@if ! grep -q '^FAIL  $(2)' $(OWN_SELFTEST)/$(1).txt; then \
	  echo "own_$(1): the check failed, but not on $(2)"; tail -5 $(OWN_SELFTEST)/$(1).txt; exit 1; \
	fi
	@grep '^FAIL  $(2)' $(OWN_SELFTEST)/$(1).txt | head -1
	@touch $@
endef

# Flat timing and clock tree, on an edited SDC of the top
define own_top_sdc_case

$(OWN_SELFTEST)/$(1).rejected: STAGE = selftest_$(1)
$(OWN_SELFTEST)/$(1).rejected: tests/cases/own_$(1).sh $(OWN_PARASITICS_RUNS) FORCE
	$$(call own_edit,$(1),constraints/$(TOP).func.sdc,$(call own_case_dir,$(1))/$(TOP).func.sdc)
	@cp constraints/$(TOP).shift.sdc $(call own_case_dir,$(1))/
	$$(call own_expect_failure,$(1),$(3),$$(LAYOUT) $(OWN_SCRIPTS)/$(2).tcl)

$(call own_flat_environment,$(OWN_SELFTEST)/$(1).rejected,$(4),func,$(call own_case_dir,$(1)),constraints/$(SLICE).func.sdc)

endef

# Each case names an item that the unedited layout passes, so that the
# edit alone fails it.
$(eval $(call own_top_sdc_case,flat_timing,flat_timing,setup/func/FF/wns,FF))
$(eval $(call own_top_sdc_case,flat_clock,flat_clock,insertion/aclk/SS,SS))

# Slice budgets, on an edited SDC of the slice
$(OWN_SELFTEST)/slice_budgets.rejected: STAGE = selftest_slice_budgets
$(OWN_SELFTEST)/slice_budgets.rejected: tests/cases/own_slice_budgets.sh $(OWN_PARASITICS_RUNS) FORCE
	$(call own_edit,slice_budgets,constraints/$(SLICE).func.sdc,$(call own_case_dir,slice_budgets)/$(SLICE).func.sdc)
	$(call own_expect_failure,slice_budgets,u_slice1/xb_input/max,$(LAYOUT) $(OWN_SCRIPTS)/slice_budgets.tcl)

$(eval $(call own_flat_environment,$(OWN_SELFTEST)/slice_budgets.rejected,SS,func,constraints, \
  $(call own_case_dir,slice_budgets)/$(SLICE).func.sdc))

# SLVT share, on an edited DEF of the top
$(OWN_SELFTEST)/slvt_share.rejected: tests/cases/own_slvt_share.sh FORCE
	$(call own_edit,slvt_share,$(call own_file,$(TOP),def),$(call own_case_dir,slvt_share)/$(TOP).def)
	$(call own_expect_failure,slvt_share,slvt_share,python3 $(OWN_SCRIPTS)/slvt_share.py \
	  $(call own_file,$(SLICE),def) $(call own_case_dir,slvt_share)/$(TOP).def $(SLICE_COPIES))

# IR drop, on sign-off reports written by the case
$(OWN_SELFTEST)/ir_sum.rejected: tests/cases/own_ir_sum.sh FORCE
	@rm -rf $(call own_case_dir,ir_sum) && mkdir -p $(call own_case_dir,ir_sum)
	@sh tests/cases/own_ir_sum.sh $(call own_case_dir,ir_sum)
	$(call own_expect_failure,ir_sum,ir_sum/VDD,python3 $(OWN_SCRIPTS)/ir_sum.py \
	  $(call own_case_dir,ir_sum)/$(TOP)/report.json $(call own_case_dir,ir_sum)/$(SLICE)/report.json)

# Scan shift, on an edited slice netlist
$(OWN_SELFTEST)/scan.rejected: tests/cases/own_scan.sh $(MODEL_DIR)/cells.f FORCE
	$(call own_edit,scan,$(call own_file,$(SLICE),v),$(call own_case_dir,scan)/$(SLICE).v)
	$(call own_expect_failure,scan,scan/$(SLICE)/chain_,sh -c '$(call scan_commands,$(SLICE), \
	  $(call own_case_dir,scan)/$(SLICE).v,$(call own_case_dir,scan))')

# Four-state check, on an edited RTL file of the top
XCHECK_CASE_FILE := rtl/top/hbmc_alloc.sv

$(OWN_SELFTEST)/xcheck.rejected: tests/cases/own_xcheck.sh FORCE
	$(call own_edit,xcheck,$(XCHECK_CASE_FILE),$(call own_case_dir,xcheck)/$(notdir $(XCHECK_CASE_FILE)))
	$(call own_expect_failure,xcheck,xcheck/idle/tm_rcy_ready,$(call simulate_rtl,hbmc_xcheck_tb, \
	  $(XCHECK_FILES) $(patsubst $(XCHECK_CASE_FILE),$(call own_case_dir,xcheck)/$(notdir $(XCHECK_CASE_FILE)),$(TOP_RTL)) \
	  $(XCHECK_BENCH) +test=idle))

own-checks-selftest: $(foreach case,$(OWN_CASES),$(OWN_SELFTEST)/$(case).rejected)
	@echo "own-checks-selftest: each check failed its bad input ($(words $(OWN_CASES)) cases, $(OWN_PARASITICS))"
