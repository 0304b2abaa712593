# ============================================================================
# Makefile
# Build of the slice and the top through placement
# ============================================================================

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------
# The thread count is pinned so that runs repeat exactly.
THREADS ?= 8
BUILD   := build
SLICE   := hbmc_slice
TOP     := hbmc_top
LEVELS  := $(SLICE) $(TOP)
MODES   := func shift

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth place cts route gds views handoff handoff-selftest report early equiv signoff ci tools-check clean FORCE \
        $(foreach level,$(LEVELS),$(foreach step,synth floorplan pdn place cts grt route eco final gds report,$(level)-$(step)) \
          early-$(level) signoff-$(level))

all: $(BUILD)/$(SLICE)/4_place.odb $(BUILD)/$(TOP)/4_place.odb

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(KIT)/lib/NLDM
VT_TAGS   := RVT LVT SLVT

# Liberty of one corner (SS, TT or FF) for every threshold flavour
corner_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

export SLOW_LIBS    := $(strip $(call corner_libs,SS))
export TYPICAL_LIBS := $(strip $(call corner_libs,TT))
export FAST_LIBS    := $(strip $(call corner_libs,FF))
export MACRO_LIBS   := $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF     := $(KIT)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS   := $(KIT)/lef/fakeregfile_128x64.lef
export KIT_DIR      := $(KIT)
export SIGNOFF_SDC_DIR := /opt/signoff
export THREADS

# Weak drive strengths, flops without a scan twin, falling-edge flops and
# latches are barred. Scan flops come in after the floorplan.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The slice's files are those of its design file. The top adds the rest.
SLICE_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hbmc_slice.json"))["files"]))')
RTL_COMMON   := rtl/common/hbmc_pkg.sv $(filter-out %/hbmc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
TOP_RTL      ?= $(RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
$(SLICE)_RTL := $(SLICE_RTL)
$(TOP)_RTL   := $(TOP_RTL)

# The top is built with the slice as a black box and placed with its views.
$(TOP)_BLACKBOX := $(SLICE)
$(SLICE)_RESETS := rst_n
$(TOP)_RESETS   := rst_n aresetn
CORNERS         := SS TT FF
SLICE_VIEWS     := $(BUILD)/$(SLICE)/$(SLICE).lef $(foreach corner,$(CORNERS),$(BUILD)/$(SLICE)/$(SLICE)_$(corner).lib) \
                   $(BUILD)/$(SLICE)/$(SLICE)_clock_SS.txt
$(TOP)_VIEWS    := $(SLICE_VIEWS)

FLOW_COMMON := flow/common.tcl flow/scan.tcl

# The top's ECO measures its port registers with the slice's final netlist
# and extraction, found as the flat clock check finds them.
TOP_BAND_INPUTS := $(BUILD)/$(SLICE)/6_final.v $(BUILD)/$(SLICE)/6_final.spef flow/$(TOP)/port_groups.tcl \
                   checks/own/flat_design.tcl

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs or settings changes, not
# their dates. A signature file is rewritten only when its sum moves.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

# Synthesis
$(BUILD)/$(1)/synth.sig: $$($(1)_RTL) constraints/$(1).func.sdc tools/synth.tcl FORCE
	$$(call signature,$$(SYNTHESIZE) $$(THREADS) $$($(1)_BLACKBOX) $$($(1)_RESETS) $$(DONT_USE_CELLS) $$($(1)_RTL))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sig
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$$($(1)_RTL)" SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" SYNTH_RESETS="$$($(1)_RESETS)" $$(SYNTHESIZE) > $$(@D)/synth.log 2>&1

# Floorplan, macros, pins, taps and scan flops
$(BUILD)/$(1)/floorplan.sig: $(BUILD)/$(1)/synth.v $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
                             $$($(1)_VIEWS) FORCE
	$$(call signature,$$(LAYOUT))

$(BUILD)/$(1)/2_floorplan.odb: STAGE = floorplan
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.sig
	LEVEL=$(1) BUILD_DIR=$$(@D) $$(LAYOUT) flow/$(1)/floorplan.tcl > /dev/null
	$$(LAYOUT_CHECK)

# Power grid
$(BUILD)/$(1)/pdn.sig: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl \
                       $$($(1)_VIEWS) FORCE
	$$(call signature,$$(LAYOUT))

$(BUILD)/$(1)/3_pdn.odb: STAGE = pdn
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.sig
	LEVEL=$(1) BUILD_DIR=$$(@D) $$(LAYOUT) flow/$(1)/pdn.tcl > /dev/null
	$$(LAYOUT_CHECK)

# Global placement, scan stitching and repair. Every stage that reads the
# slice's views signs them, since timing-driven placement times the slices
# from their Liberty.
$(BUILD)/$(1)/place.sig: $(BUILD)/$(1)/3_pdn.odb $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
                         constraints/$(1).func.sdc $$($(1)_VIEWS) FORCE
	$$(call signature,$$(LAYOUT))

$(BUILD)/$(1)/4_place.odb: STAGE = place
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/place.sig
	LEVEL=$(1) BUILD_DIR=$$(@D) $$(LAYOUT) flow/$(1)/place.tcl > /dev/null
	$$(LAYOUT_CHECK)

# Placed timing, one session a mode
$(BUILD)/$(1)/report.sig: $(BUILD)/$(1)/4_place.odb flow/common.tcl flow/report.tcl \
                          $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) FORCE
	$$(call signature,$$(LAYOUT))

$(BUILD)/$(1)/reports/place_%_summary.txt: STAGE = report_$$*
$(BUILD)/$(1)/reports/place_%_summary.txt: $(BUILD)/$(1)/report.sig
	@mkdir -p $$(@D)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$$* $$(LAYOUT) flow/report.tcl > /dev/null
	$$(LAYOUT_CHECK)

$(BUILD)/$(1)/reports/place_summary.txt: $(foreach mode,$(MODES),$(BUILD)/$(1)/reports/place_$(mode)_summary.txt)
	cat $$^ > $$@

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Stages from the clock tree to the final database
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) script, $(4) input database, $(5) output
# database, $(6) further inputs
define layout_stage
$(BUILD)/$(1)/$(2).sig: $(BUILD)/$(1)/$(4).odb $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl $(6) \
                        $$($(1)_VIEWS) FORCE
	$$(call signature,$$(LAYOUT))

$(BUILD)/$(1)/$(5).odb: STAGE = $(2)
$(BUILD)/$(1)/$(5).odb: $(BUILD)/$(1)/$(2).sig
	LEVEL=$(1) BUILD_DIR=$$(@D) $$(LAYOUT) flow/$(1)/$(3).tcl > /dev/null
	$$(LAYOUT_CHECK)
endef

$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),cts,clock,4_place,5_cts,constraints/$(level).func.sdc)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),grt,global_route,5_cts,6_1_grt,constraints/$(level).func.sdc)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),route,route,6_1_grt,6_2_route,)))
$(eval $(call layout_stage,$(SLICE),eco,eco,6_2_route,6_3_eco,constraints/$(SLICE).func.sdc $(BUILD)/$(SLICE)/6_2_route.spef))
$(eval $(call layout_stage,$(TOP),eco,eco,6_2_route,6_3_eco,constraints/$(TOP).func.sdc $(BUILD)/$(TOP)/6_2_route.spef \
  $(TOP_BAND_INPUTS)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),final,final,6_3_eco,6_final,)))

# ----------------------------------------------------------------------------
# Parasitics of the routed stages
# ----------------------------------------------------------------------------
# The layout tool's own extraction reads about half the clock wire load that
# sign-off's extraction reads, which moved the slice's tree from 165 ps to
# 104 ps. The routed stages are therefore extracted by OpenROAD from their
# DEF, with the kit's rules, as sign-off does.
EXTRACT := openroad -exit -no_splash -threads $(THREADS)
$(SLICE)_BLOCK_LEFS :=
$(TOP)_BLOCK_LEFS   := $(BUILD)/$(SLICE)/$(SLICE).lef

define extract_rule
$(BUILD)/$(1)/$(2).spef: $(BUILD)/$(1)/$(2).odb flow/extract.tcl $$($(1)_BLOCK_LEFS)
	EXTRACT_DEF=$(BUILD)/$(1)/$(2).def EXTRACT_SPEF=$$@ BLOCK_LEFS="$$($(1)_BLOCK_LEFS)" \
	  $$(EXTRACT) flow/extract.tcl > $(BUILD)/$(1)/extract_$(2).log 2>&1
endef

$(foreach level,$(LEVELS),$(foreach stage,6_2_route 6_final,$(eval $(call extract_rule,$(level),$(stage)))))

# The top's ECO extracts its own routed edits the same way, and measures
# their port register band flat with the flat clock check.
$(BUILD)/$(TOP)/6_3_eco.odb: export EXTRACT_COMMAND = $(EXTRACT)
$(BUILD)/$(TOP)/6_3_eco.odb: export BLOCK_LEFS      = $($(TOP)_BLOCK_LEFS)
$(BUILD)/$(TOP)/6_3_eco.odb: export MEASURE_COMMAND = $(LAYOUT_SESSION)
$(BUILD)/$(TOP)/6_3_eco.odb: export SLICE_NETLIST   = $(BUILD)/$(SLICE)/6_final.v
$(BUILD)/$(TOP)/6_3_eco.odb: export SLICE_SPEF      = $(BUILD)/$(SLICE)/6_final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's cells are merged in from its own GDS. The register files have no
# layout and stay empty cells. The top takes the slice's merged GDS.
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP := $(KIT)/KLayout/asap7.lyt
$(SLICE)_GDS_IN := $(KIT_GDS)
$(SLICE)_LEF_IN := $(MACRO_LEFS)
$(TOP)_GDS_IN   := $(KIT_GDS) $(BUILD)/$(SLICE)/6_final.gds
$(TOP)_LEF_IN   := $(MACRO_LEFS) $(BUILD)/$(SLICE)/$(SLICE).lef

define gds_rule
$(BUILD)/$(1)/gds.sig: $(BUILD)/$(1)/6_final.odb flow/gds.py $$($(1)_GDS_IN) FORCE
	$$(call signature,klayout $$(LAYER_MAP))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.sig
	klayout -zz -r flow/gds.py -rd design=$(1) -rd def_path=$(BUILD)/$(1)/6_final.def -rd out=$$@ \
	  -rd tech=$$(LAYER_MAP) -rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $$($(1)_LEF_IN)" -rd gds="$$($(1)_GDS_IN)" \
	  -rd empty="$$(EMPTY_CELLS)" > $(BUILD)/$(1)/gds.log 2>&1
endef

EMPTY_CELLS := fakeregfile_128x64

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------
# The abstract and each corner's timing model are written from the routed
# level in sessions of their own, since a session with several corners
# loaded gives every view the slow clock-to-output. The corner's session
# also writes its clock arrivals, and the slow one the SDC. The kit has one
# set of RC rules, so each corner's SPEF is the final extraction.
define view_rules
$(BUILD)/$(1)/views.sig: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/common.tcl flow/$(1)/setup.tcl \
                         flow/$(1)/views.tcl constraints/$(1).func.sdc $$($(1)_VIEWS) FORCE
	$$(call signature,$$(LAYOUT) $$(CORNERS))

$(BUILD)/$(1)/$(1).lef: STAGE = views_lef
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/views.sig
	LEVEL=$(1) BUILD_DIR=$$(@D) VIEW=lef $$(LAYOUT) flow/$(1)/views.tcl > /dev/null
	$$(LAYOUT_CHECK)

$(BUILD)/$(1)/$(1)_%.lib: STAGE = views_$$*
$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views.sig
	LEVEL=$(1) BUILD_DIR=$$(@D) VIEW=$$* $$(LAYOUT) flow/$(1)/views.tcl > /dev/null
	$$(LAYOUT_CHECK)

$(BUILD)/$(1)/$(1)_clock_%.txt: $(BUILD)/$(1)/$(1)_%.lib ;

$(BUILD)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/6_final.spef
	cp $$< $$@
$(BUILD)/$(1)/$(1).sdc: $(BUILD)/$(1)/$(1)_SS.lib ;

$(1)_HANDOFF := $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1).sdc \
  $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib $(BUILD)/$(1)/$(1)_$(corner).spef)
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

$(BUILD)/$(SLICE)/6_final.v $(BUILD)/$(TOP)/6_final.v: %/6_final.v: %/6_final.odb ;

# ----------------------------------------------------------------------------
# Equivalence of the placed slice against the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down.
EQUIV_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/$(SLICE)/equiv

$(BUILD)/$(SLICE)/equiv.sig: $(BUILD)/$(SLICE)/4_place.odb $(SLICE_RTL) flow/equiv_netlist.tcl FORCE
	$(call signature,$(EQUIV) $(EQUIV_REFERENCE))

$(BUILD)/$(SLICE)/equiv/pass: STAGE = equiv_netlist
$(BUILD)/$(SLICE)/equiv/pass: $(BUILD)/$(SLICE)/equiv.sig
	rm -rf $(@D)
	mkdir -p $(@D)/in
	LEVEL=$(SLICE) BUILD_DIR=$(BUILD)/$(SLICE) EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(LAYOUT) flow/equiv_netlist.tcl > /dev/null
	$(LAYOUT_CHECK)
	$(call equiv_slice,$(SLICE_RTL))
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
synth:  $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
place:  $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
cts:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_cts.odb)
route:  $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
views:  $(foreach level,$(LEVELS),$($(level)_HANDOFF))
gds:    $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
report: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/place_summary.txt)
equiv:  $(BUILD)/$(SLICE)/equiv/pass

# Per level, for runs by hand and for CI
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-report: $(BUILD)/$(level)/reports/place_summary.txt))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD)/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-grt: $(BUILD)/$(level)/6_1_grt.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/6_2_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD)/$(level)/6_3_eco.odb))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(BUILD)/$(level)/6_final.gds))

# Constraints and taps of each level, judged by sign-off before routing. The
# slice is judged on its placed design, the top on its netlist.
early: early-$(SLICE) early-$(TOP)

early-$(SLICE): $(BUILD)/$(SLICE)/4_place.odb
	signoff run -j $(THREADS) signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/4_place.def --out $(BUILD)/signoff/$(SLICE).early

early-$(TOP): $(BUILD)/$(TOP)/synth.v $(SLICE_VIEWS)
	signoff run -j $(THREADS) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/signoff/$(TOP).early

# Floorplan and scan checks of the placed levels
include checks/checks.mk
include checks/own.mk
include tb/slice/slice.mk
include tb/formal/formal.mk
include tb/trace/trace.mk

# ----------------------------------------------------------------------------
# Size of the top's units
# ----------------------------------------------------------------------------
# Each unit is synthesized alone with the level's settings, to give the
# top's size by unit. The units' clocks are those of the functional mode.
TOP_UNITS       := hbmc_rd_gather hbmc_alloc hbmc_freelist hbmc_credit hbmc_wr_xbar hbmc_axi_regs
UNIT_COPIES     := hbmc_freelist=4
UNIT_DIR        := $(BUILD)/$(TOP)/units
unit_copies      = $(or $(patsubst $(1)=%,%,$(filter $(1)=%,$(UNIT_COPIES))),1)

$(UNIT_DIR)/%/synth.v: $(TOP_RTL) tools/synth.tcl
	@mkdir -p $(@D)
	printf '%s\n' 'create_clock -name clk -period 1176 [get_ports clk]' > $(@D)/unit.sdc
	if grep -q 'input  *logic  *aclk' rtl/top/$*.sv; then \
	  printf '%s\n' 'create_clock -name aclk -period 2352 [get_ports aclk]' >> $(@D)/unit.sdc; fi
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(@D)/unit.sdc \
	SYNTH_BLACKBOX="$(SLICE)" SYNTH_RESETS="rst_n $(if $(filter hbmc_axi_regs,$*),arst_n)" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1

$(UNIT_DIR)/sizes.txt: $(foreach unit,$(TOP_UNITS),$(UNIT_DIR)/$(unit)/synth.v) $(BUILD)/$(TOP)/synth.v scripts/unit_sizes.py
	python3 scripts/unit_sizes.py $@ $(BUILD)/$(TOP)/synth_cells.rpt \
	  $(foreach unit,$(TOP_UNITS),$(unit)=$(call unit_copies,$(unit)):$(UNIT_DIR)/$(unit)/synth_cells.rpt)
	cat $@

top-units: $(UNIT_DIR)/sizes.txt

.PHONY: top-units

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Every view is rebuilt from the flow when its source is out of date and then
# copied. A source that is missing or empty fails the target.
HANDOFF        := $(BUILD)/handoff
HANDOFF_VIEWS   = $(1).gds $(1).lef $(1).v $(1).floorplan.def $(1).func.written.sdc $(1)_pins.txt \
                  $(foreach mode,$(MODES),$(1).$(mode).sdc) \
                  $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_TIMING := $(foreach run,$(FLAT_TIMING_RUNS),timing/$(run).txt)
HANDOFF_FILES  := $(addprefix $(SLICE)/,$(call HANDOFF_VIEWS,$(SLICE)) $(SLICE)_budgets.txt) \
                  $(addprefix $(TOP)/,$(call HANDOFF_VIEWS,$(TOP))) $(HANDOFF_TIMING)

define handoff_copy
	@mkdir -p $(@D)
	test -s $<
	cp $< $@
endef

define handoff_rules

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).floorplan.def: $(BUILD)/$(1)/2_floorplan.def
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).func.written.sdc: $(BUILD)/$(1)/$(1).sdc
	$$(handoff_copy)

$(addprefix $(HANDOFF)/$(1)/,$(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)): \
  $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/%
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1)_pins.txt: $(BUILD)/$(1)/6_final.odb scripts/pin_order.py
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py $(BUILD)/$(1)/6_final.def > $$@

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/$(SLICE)/$(SLICE)_budgets.txt: scripts/budget_table.py $(foreach mode,$(MODES),constraints/$(SLICE).$(mode).sdc)
	@mkdir -p $(@D)
	python3 scripts/budget_table.py $(filter %.sdc,$^) > $@

# The slice copies in the assembled GDS, read back
$(BUILD)/$(TOP)/gds_blocks.txt: $(BUILD)/$(TOP)/6_final.gds scripts/gds_blocks.py
	klayout -zz -r scripts/gds_blocks.py -rd gds=$< -rd top=$(TOP) -rd block=$(SLICE) -rd copies=$(SLICE_COPIES) > $@

# Flat timing of the final databases of both levels. The checks run again
# only when a database, a constraint or the check itself changes. A report
# with failing slack is delivered as it is, but one that did not reach its
# slack lines fails the target.
HANDOFF_TIMING_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/6_final.v \
                           $(BUILD)/$(level)/6_final.spef \
                           $(foreach mode,$(MODES),constraints/$(level).$(mode).sdc)) \
                         $(BUILD)/$(SLICE)/$(SLICE)_SS.lib $(OWN_SCRIPTS)/flat_timing.tcl \
                         $(OWN_SCRIPTS)/flat_design.tcl $(OWN_SCRIPTS)/parasitics.tcl

$(addprefix $(HANDOFF)/,$(HANDOFF_TIMING)) &: $(HANDOFF_TIMING_INPUTS)
	$(MAKE) OWN_PARASITICS=routed $(OWN_TIMING_RESULTS)
	@mkdir -p $(HANDOFF)/timing
	@for run in $(FLAT_TIMING_RUNS); do \
	  mode=$$(echo $$run | cut -d_ -f3); corner=$$(echo $$run | cut -d_ -f4); \
	  for check in setup hold; do \
	    grep -q "  $$check/$$mode/$$corner/wns " $(OWN_RESULTS)/$$run.txt \
	      || { echo "$(OWN_RESULTS)/$$run.txt: no $$check slack"; exit 1; }; \
	  done; \
	  cp $(OWN_RESULTS)/$$run.txt $(HANDOFF)/timing/; \
	done

$(HANDOFF)/README.rst: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(BUILD)/$(TOP)/gds_blocks.txt scripts/handoff_readme.py
	python3 scripts/handoff_readme.py $(HANDOFF) $(BUILD)/$(TOP)/6_final.def $(BUILD)/$(TOP)/gds_blocks.txt \
	  $(HANDOFF_FILES) > $@

runs/handoff_excerpts.txt: $(HANDOFF)/README.rst scripts/handoff_excerpts.py
	python3 scripts/handoff_excerpts.py $(HANDOFF) > $@

handoff: $(HANDOFF)/README.rst runs/handoff_excerpts.txt

# Pin order on bad DEFs, each of which must fail on its own message
PIN_ORDER_CASES              := pin_order_no_pins pin_order_off_edge
pin_order_no_pins_message    := no PINS section
pin_order_off_edge_message   := xb_wr_valid: shape .* touches no edge

handoff-selftest:
	@mkdir -p $(HANDOFF)-selftest
	@$(foreach case,$(PIN_ORDER_CASES), \
	  if python3 scripts/pin_order.py tests/cases/$(case).def > $(HANDOFF)-selftest/$(case).txt 2>&1; then \
	    echo "$(case): the pin order passed a bad input"; exit 1; \
	  fi; \
	  grep '^pin_order: .*$($(case)_message)' $(HANDOFF)-selftest/$(case).txt \
	    || { echo "$(case): the pin order failed, but not on '$($(case)_message)'"; exit 1; };)
	@echo "handoff-selftest: the pin order failed each bad input ($(words $(PIN_ORDER_CASES)) cases)"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level is judged whole, the slice first, since the top reads the
# slice's run. Only one run goes at a time, because a whole run of the top
# takes over 30 GB. A failing level does not stop the next one, and the
# target fails at the end if any part failed.
# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_JOBS_$(SLICE) := $(THREADS)
SIGNOFF_JOBS_$(TOP)   := 4
SIGNOFF_ARGS          ?=

signoff-$(SLICE): $(BUILD)/$(SLICE)/6_final.gds $(SLICE_VIEWS)
	signoff run -j $(SIGNOFF_JOBS_$(SLICE)) signoff/$(SLICE).toml $(SIGNOFF_ARGS)

signoff-$(TOP): $(BUILD)/$(TOP)/6_final.gds $(SLICE_VIEWS)
	signoff run -j $(SIGNOFF_JOBS_$(TOP)) signoff/$(TOP).toml $(SIGNOFF_ARGS)

signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) $(SLICE_VIEWS)
	status=0; \
	$(MAKE) signoff-$(SLICE) || status=1; \
	$(MAKE) signoff-$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Everything that CI runs on a landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff/*.early

# ----------------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------------
# The picture is generated and committed; this rule remakes it.
picture: $(BUILD)/$(TOP)/4_place.odb $(SLICE_VIEWS) scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/$(TOP)/4_place.def PICTURE_PNG=$(CURDIR)/doc/figures/hbmc_top_placed.png \
	PICTURE_WIDTH=900 BLOCK_LEFS=$(BUILD)/$(SLICE)/$(SLICE).lef QT_QPA_PLATFORM=offscreen \
	openroad -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1

.PHONY: picture

# The assembled block from its GDS, with the macros of every slice
block-picture: $(BUILD)/$(TOP)/6_final.gds $(BUILD)/$(SLICE)/6_final.gds scripts/block_picture.py
	klayout -zz -r scripts/block_picture.py -rd gds=$(BUILD)/$(TOP)/6_final.gds \
	  -rd top_def=$(BUILD)/$(TOP)/6_final.def -rd slice_def=$(BUILD)/$(SLICE)/6_final.def \
	  -rd out=$(CURDIR)/doc/figures/hbmc_top_block.png -rd width=1200 > $(BUILD)/block_picture.log 2>&1

.PHONY: block-picture

# ----------------------------------------------------------------------------
# Protocol models, run outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model/murphi

.PHONY: model
