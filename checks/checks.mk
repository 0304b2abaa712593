# ============================================================================
# checks.mk
# Floorplan and scan checks of the placed levels
# ============================================================================

CHECK_DIR       := $(BUILD)/checks
FLOORPLAN_CHECK := checks/floorplan_check.tcl

.PHONY: check-floorplan check-floorplan-selftest $(foreach level,$(LEVELS),check-floorplan-$(level) check-floorplan-selftest-$(level))

# The top reads the slice layout for the utilization of its instances and the
# slice settings for the chains that pass through them.
floorplan_environment = LEVEL=$(1) FLOORPLAN_DESIGN=$(2) FLOORPLAN_SETUP=$(3) \
  FLOORPLAN_SLICE_SETUP=flow/$(SLICE)/setup.tcl FLOORPLAN_SLICE_DESIGN=$(BUILD)/$(SLICE)/4_place.def

FLOORPLAN_INPUTS := $(FLOORPLAN_CHECK) flow/$(SLICE)/setup.tcl $(BUILD)/$(SLICE)/4_place.odb

# ----------------------------------------------------------------------------
# Placed levels
# ----------------------------------------------------------------------------
define floorplan_check_rules

check-floorplan-$(1): $(CHECK_DIR)/$(1)/floorplan.txt
	@cat $$<

$(CHECK_DIR)/$(1)/floorplan.txt: STAGE = floorplan_check
$(CHECK_DIR)/$(1)/floorplan.txt: $(BUILD)/$(1)/4_place.odb flow/$(1)/setup.tcl $(FLOORPLAN_INPUTS)
	@mkdir -p $$(@D)
	@$$(call floorplan_environment,$(1),$$<,flow/$(1)/setup.tcl) $$(LAYOUT) $(FLOORPLAN_CHECK) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@$$(LAYOUT_CHECK)
	@mv $$@.new $$@

endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level))))

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# ----------------------------------------------------------------------------
# Deliberate bad inputs
# ----------------------------------------------------------------------------
# A case is named LEVEL.INPUT.ITEM and edits one input of the level: its
# placed layout, its floorplan layout or its settings, by sed or by a Tcl
# filter. The check must fail on the edited input, and on ITEM itself, which
# must have passed on the unedited layout, or the case shows nothing.
FLOORPLAN_CASES := $(sort $(basename $(notdir $(wildcard tests/cases/*.sed tests/cases/*.tcl))))
SELFTEST_DIR    := $(CHECK_DIR)/selftest

case_level  = $(word 1,$(subst ., ,$(1)))
case_input  = $(word 2,$(subst ., ,$(1)))
case_item   = $(word 3,$(subst ., ,$(1)))
case_script = $(firstword $(wildcard tests/cases/$(1).sed tests/cases/$(1).tcl))
case_edit   = $(if $(filter %.sed,$(1)),sed -f $(1),tclsh $(1))
case_source = $(BUILD)/$(call case_level,$(1))/$(if $(filter floorplan,$(call case_input,$(1))),2_floorplan,4_place).def

# The unedited layout of each level, read the same way as the cases
define floorplan_baseline_rules

$(SELFTEST_DIR)/$(1).baseline.txt: STAGE = $(1).baseline
$(SELFTEST_DIR)/$(1).baseline.txt: $(BUILD)/$(1)/4_place.odb flow/$(1)/setup.tcl $(FLOORPLAN_INPUTS)
	@mkdir -p $$(@D)
	@$$(call floorplan_environment,$(1),$(BUILD)/$(1)/4_place.def,flow/$(1)/setup.tcl) \
	  $$(LAYOUT) $(FLOORPLAN_CHECK) > $$@.new || true
	@mv $$@.new $$@

endef

define floorplan_case_rules

$(SELFTEST_DIR)/$(1).rejected: STAGE = $(1)
$(SELFTEST_DIR)/$(1).rejected: $(call case_script,$(1)) $(SELFTEST_DIR)/$(call case_level,$(1)).baseline.txt \
                               $(BUILD)/$(call case_level,$(1))/4_place.odb flow/$(call case_level,$(1))/setup.tcl \
                               $(FLOORPLAN_INPUTS)
	@rm -rf $$(@D)/$(1) $$@
	@mkdir -p $$(@D)/$(1)
	@cp $(call case_source,$(1)) $$(@D)/$(1)/layout.def
	@cp flow/$(call case_level,$(1))/setup.tcl $$(@D)/$(1)/setup.tcl
	@case $(call case_input,$(1)) in \
	  layout)    $(call case_edit,$(call case_script,$(1))) < $(call case_source,$(1)) > $$(@D)/$(1)/layout.def ;; \
	  settings)  $(call case_edit,$(call case_script,$(1))) < flow/$(call case_level,$(1))/setup.tcl > $$(@D)/$(1)/setup.tcl ;; \
	  floorplan) ;; \
	  *)         echo "$(1): no input called $(call case_input,$(1))"; exit 1 ;; \
	esac
	@if [ $(call case_input,$(1)) != floorplan ] && cmp -s $(call case_source,$(1)) $$(@D)/$(1)/layout.def \
	    && cmp -s flow/$(call case_level,$(1))/setup.tcl $$(@D)/$(1)/setup.tcl; then \
	  echo "$(1): the edit changed nothing"; exit 1; \
	fi
	@if ! grep -q '^PASS  $(call case_item,$(1)) ' $(SELFTEST_DIR)/$(call case_level,$(1)).baseline.txt; then \
	  echo "$(1): $(call case_item,$(1)) does not pass on the unedited layout"; exit 1; \
	fi
	@if $$(call floorplan_environment,$(call case_level,$(1)),$$(@D)/$(1)/layout.def,$$(@D)/$(1)/setup.tcl) \
	    $$(LAYOUT) $(FLOORPLAN_CHECK) > $$(@D)/$(1).txt; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@if ! grep '^FAIL  $(call case_item,$(1)) ' $$(@D)/$(1).txt; then \
	  echo "$(1): the check failed, but not on $(call case_item,$(1))"; exit 1; \
	fi
	@rm -rf $$(@D)/$(1)
	@touch $$@

endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_baseline_rules,$(level))))
$(foreach case,$(FLOORPLAN_CASES),$(eval $(call floorplan_case_rules,$(case))))

# Each level's cases alone, so that a run with only the slice placed needs
# no top
level_cases = $(filter $(1).%,$(FLOORPLAN_CASES))

$(foreach level,$(LEVELS),$(eval check-floorplan-selftest-$(level): \
  $(foreach case,$(call level_cases,$(level)),$(SELFTEST_DIR)/$(case).rejected)))

check-floorplan-selftest: $(foreach level,$(LEVELS),check-floorplan-selftest-$(level))
	@echo "check-floorplan-selftest: the check failed each of $(words $(FLOORPLAN_CASES)) bad inputs"
