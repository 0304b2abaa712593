# ============================================================================
# formal.mk
# Equivalence proofs of mutants that no input can expose
# ============================================================================

FORMAL_DIR := $(BUILD)/formal
FORMAL     := yosys -q

.PHONY: formal-mutants

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------
# Each copy is the unit's source with one change, found by its text. The
# rule fails when the text is not found, so a change to the unit cannot
# leave an unchanged copy behind.
$(FORMAL_DIR)/hbmc_reorder_mutant.sv: rtl/slice/hbmc_reorder.sv
	@mkdir -p $(@D)
	sed -e 's/^module hbmc_reorder /module hbmc_reorder_mutant /' \
	    -e "/if (second_last) begin/{n;s/second_arrived <= '0;/second_arrived <= 8'b0000_0010;/}" $< > $@
	@grep -q "second_arrived <= 8'b0000_0010;" $@ || { echo "$@: second cell clear not found"; rm -f $@; exit 1; }

$(FORMAL_DIR)/hbmc_sched_mutant.sv: rtl/slice/hbmc_sched.sv
	@mkdir -p $(@D)
	sed -e 's/^module hbmc_sched /module hbmc_sched_mutant /' \
	    -e '/^ *col_addr *<= {col_cell, col_beat};/d' \
	    -e '/^ *col_valid *<= col_go;/a\      col_addr       <= {col_cell, col_beat};' $< > $@
	@[ "$$(grep -c 'col_addr *<= {col_cell, col_beat};' $@)" = 1 ] && grep -q '^      col_addr       <= {col' $@ \
	  || { echo "$@: column address load not found"; rm -f $@; exit 1; }

$(FORMAL_DIR)/hbmc_sched_view_mutant.sv: tb/formal/hbmc_sched_view.sv
	@mkdir -p $(@D)
	sed -e 's/^module hbmc_sched_view /module hbmc_sched_view_mutant /' \
	    -e 's/^  hbmc_sched u_sched (/  hbmc_sched_mutant u_sched (/' $< > $@

# ----------------------------------------------------------------------------
# Unmatched names
# ----------------------------------------------------------------------------
# Signals that differ only where nothing reads them are left out of the
# match, and each proof compares a view of them instead.
SCHED_UNMATCHED   := col_addr wbuf_rd_beat dfi_col_addr beat_slot beat_idx u_sched.col_addr u_sched.wbuf_rd_beat \
                     u_dfi.col_addr u_dfi.stage_col_addr u_dfi.dfi_col_addr u_dfi.push_entry u_dfi.beat_slot \
                     u_dfi.beat_idx
REORDER_UNMATCHED := second_arrived u_seen.second_arrived

$(FORMAL_DIR)/hbmc_sched_col_addr.blacklist: tb/formal/formal.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SCHED_UNMATCHED) > $@

$(FORMAL_DIR)/hbmc_reorder_second.blacklist: tb/formal/formal.mk
	@mkdir -p $(@D)
	printf '%s\n' $(REORDER_UNMATCHED) > $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# The log is kept only when the proof holds.
$(FORMAL_DIR)/hbmc_sched_col_addr.log: tb/formal/hbmc_sched_col_addr.ys $(FORMAL_DIR)/hbmc_sched_col_addr.blacklist \
                                       tb/formal/hbmc_sched_view.sv rtl/common/hbmc_pkg.sv rtl/slice/hbmc_sched.sv \
                                       rtl/slice/hbmc_dfi.sv $(FORMAL_DIR)/hbmc_sched_mutant.sv \
                                       $(FORMAL_DIR)/hbmc_sched_view_mutant.sv
	$(FORMAL) -l $@.part $< > /dev/null
	@mv $@.part $@
	@grep 'Equivalence successfully proven' $@

$(FORMAL_DIR)/hbmc_reorder_second.log: tb/formal/hbmc_reorder_second.ys $(FORMAL_DIR)/hbmc_reorder_second.blacklist \
                                       tb/formal/hbmc_reorder_seen.sv tb/formal/hbmc_sram_record.sv \
                                       rtl/slice/hbmc_reorder.sv $(FORMAL_DIR)/hbmc_reorder_mutant.sv
	$(FORMAL) -l $@.part $< > /dev/null
	@mv $@.part $@
	@grep 'Equivalence successfully proven' $@

formal-mutants: $(FORMAL_DIR)/hbmc_sched_col_addr.log $(FORMAL_DIR)/hbmc_reorder_second.log
