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
$(FORMAL_DIR)/hbmc_sched_mutant.sv: rtl/slice/hbmc_sched.sv
	@mkdir -p $(@D)
	sed -e 's/^module hbmc_sched /module hbmc_sched_mutant /' \
	    -e '/^ *col_addr *<= {col_cell, col_beat};/d' \
	    -e '/^ *col_valid *<= col_go;/a\      col_addr       <= {col_cell, col_beat};' $< > $@
	@[ "$$(grep -c 'col_addr *<= {col_cell, col_beat};' $@)" = 1 ] && grep -q '^      col_addr       <= {col' $@ \
	  || { echo "$@: column address load not found"; rm -f $@; exit 1; }

# The write buffer's free mask with one bit set on every free, as a stuck-at
# 1 on that bit of the free's decoder gives it: bit 15 for the mutant of
# the sign-off draw, bit 3 for the bad input of its proof.
$(FORMAL_DIR)/hbmc_wbuf_mutant%.sv: rtl/slice/hbmc_wbuf.sv
	@mkdir -p $(@D)
	sed -e 's/^module hbmc_wbuf /module hbmc_wbuf_mutant /' \
	    -e "s/^\( *\)free_mask_next\[free_slot\] = 1'b1;/&\n\1free_mask_next[$*] = 1'b1;/" $< > $@
	@[ "$$(grep -c "free_mask_next\[$*\] = 1'b1;" $@)" = 1 ] || { echo "$@: free mask line not found"; rm -f $@; exit 1; }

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

$(FORMAL_DIR)/hbmc_sched_col_addr.blacklist: tb/formal/formal.mk
	@mkdir -p $(@D)
	printf '%s\n' $(SCHED_UNMATCHED) > $@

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

# The slot-15 proof runs by property-directed reachability, since the
# buffer's order queue holds no invariant that induction finds alone. The
# bad-input run puts the fault on slot 3 and must end in a counterexample:
# a proof, an undecided run or an error there fails the rule.
WBUF_PROOF_INPUTS := tb/formal/hbmc_wbuf_slot15.sby tb/formal/hbmc_wbuf_slot15.sv tb/formal/hbmc_sram_record.sv \
                     rtl/slice/hbmc_wbuf.sv

$(FORMAL_DIR)/hbmc_wbuf_slot15.log: $(WBUF_PROOF_INPUTS) $(FORMAL_DIR)/hbmc_wbuf_mutant15.sv
	sby -f --prefix $(FORMAL_DIR)/hbmc_wbuf $< slot15 > $@.part 2>&1 || { tail -5 $@.part; exit 1; }
	@grep -q 'DONE (PASS, rc=0)' $@.part || { tail -5 $@.part; exit 1; }
	@mv $@.part $@
	@grep 'DONE' $@

$(FORMAL_DIR)/hbmc_wbuf_slot3.log: $(WBUF_PROOF_INPUTS) $(FORMAL_DIR)/hbmc_wbuf_mutant3.sv
	sby -f --prefix $(FORMAL_DIR)/hbmc_wbuf $< slot3 > $@.part 2>&1; status=$$?; \
	if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $@.part && grep -q 'failed assertion' $@.part; then \
	  mv $@.part $@; grep 'failed assertion' $@; \
	else \
	  echo "$@: the bad input did not fail (status $$status)"; tail -5 $@.part; exit 1; \
	fi

formal-mutants: $(FORMAL_DIR)/hbmc_sched_col_addr.log \
                $(FORMAL_DIR)/hbmc_wbuf_slot3.log $(FORMAL_DIR)/hbmc_wbuf_slot15.log
