# MUTANT PROOFS
MUTANT_PROOFS = build/checks/mutant_proofs
MUTANT_FAULTS = $(MUTANT_PROOFS)/faults
MUTANTS = fce_order_8 fce_order_29 fce_lane_92 fce_lane_104 fce_top_19

# A core reset holds the partitions' rst_n low for at least 16 core cycles
MUTANT_RESET_CYCLES = 16
MUTANT_BUDGET = 1140

# UNITS
UNIT_RTL_order_lane = rtl/fce_pkg.sv rtl/clock_gate.sv rtl/order_lane.sv
UNIT_RTL_order_elim = rtl/fce_pkg.sv rtl/clock_gate.sv rtl/order_elim.sv
UNIT_RTL_lane_bank = rtl/fce_pkg.sv rtl/clock_gate.sv rtl/mem_meta.sv rtl/lane_bank.sv
UNIT_RTL_top_pass_control = rtl/fce_pkg.sv rtl/clock_gate.sv rtl/bit_sync.sv rtl/top_gated_register.sv \
  rtl/top_pass_control.sv
UNIT_RESET_order_lane = reset_n
UNIT_RESET_order_elim = reset_n
UNIT_RESET_lane_bank = rst_n
UNIT_RESET_top_pass_control = rst_n
UNIT_MACROS_lane_bank = fakeram_256x64

# SURVIVORS
# Lines that each edit removes and adds, counted by diff
MUTANT_UNIT_fce_order_8 = order_lane
MUTANT_CHANGES_fce_order_8 = 4
MUTANT_UNIT_fce_order_29 = order_elim
MUTANT_CHANGES_fce_order_29 = 2
MUTANT_UNIT_fce_lane_92 = lane_bank
MUTANT_CHANGES_fce_lane_92 = 2
MUTANT_UNIT_fce_lane_104 = lane_bank
MUTANT_CHANGES_fce_lane_104 = 2
MUTANT_UNIT_fce_top_19 = top_pass_control
MUTANT_CHANGES_fce_top_19 = 2

# PLANTED FAULTS
# grant_valid stuck at 1 is seen in the first cycle after reset. The same edit
# on a unit without that line, and the planted fault's report read beside an
# exit code of 0, must both end without a verdict.
MUTANT_UNIT_planted = order_lane
MUTANT_CHANGES_planted = 2
MUTANT_UNIT_unmatched = order_elim
MUTANT_EDIT_unmatched = tools/mutants/planted.sed
MUTANT_CHANGES_unmatched = 2

# $(call prove_mutant,NAME,OUT_DIR)
mutant_unit = $(MUTANT_UNIT_$(1))
prove_mutant = MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) MUTANT_BUDGET=$(MUTANT_BUDGET) \
  MUTANT_LIBERTY='$(call cell_liberty,SS) $(foreach macro,$(UNIT_MACROS_$(call mutant_unit,$(1))),$(LIBERTY_DIR)/$(macro).lib)' \
  tools/prove_mutant.sh $(1) $(call mutant_unit,$(1)) $(UNIT_RESET_$(call mutant_unit,$(1))) \
  rtl/$(call mutant_unit,$(1)).sv $(or $(MUTANT_EDIT_$(1)),tools/mutants/$(1).sed) $(MUTANT_CHANGES_$(1)) \
  $(2) $(UNIT_RTL_$(call mutant_unit,$(1)))

.PHONY: mutant-proofs mutant-proofs-fault $(MUTANTS:%=mutant-proof-%)

$(MUTANTS:%=mutant-proof-%): mutant-proof-%:
	$(call prove_mutant,$*,$(MUTANT_PROOFS))

# One proof at a time, each to its verdict whatever the others give
mutant-proofs:
	@status=0; $(MAKE) --no-print-directory -k -j1 $(MUTANTS:%=mutant-proof-%) || status=1; \
	echo "MUTANT PROOFS"; \
	for mutant in $(MUTANTS); do \
	  verdict=$$(sed -n 's/^verdict: //p' $(MUTANT_PROOFS)/$$mutant.verdict 2>/dev/null); \
	  printf '  %-14s %s\n' $$mutant "$${verdict:-no verdict file}"; \
	  [ "$$verdict" = EQUIVALENT ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "MUTANT PROOFS FAIL: not every survivor was proved EQUIVALENT"; exit 1; fi; \
	echo "MUTANT PROOFS PASS: every survivor was proved EQUIVALENT"

mutant-proofs-fault:
	@planted=0; $(call prove_mutant,planted,$(MUTANT_FAULTS)) || planted=$$?; \
	unmatched=0; $(call prove_mutant,unmatched,$(MUTANT_FAULTS)) || unmatched=$$?; \
	mismatch=0; python3 tools/mutant_verdict.py --status 0 --report $(MUTANT_FAULTS)/planted/proof.json \
	  --mutant mismatch --unit $(MUTANT_UNIT_planted) --wall 0 --out $(MUTANT_FAULTS)/mismatch.verdict || mismatch=$$?; \
	if [ $$planted -ne 1 ] || ! grep -qx 'verdict: NOT-EQUIVALENT' $(MUTANT_FAULTS)/planted.verdict; then \
	  echo "MUTANT PROOFS FAULT FAIL: the planted fault did not end NOT-EQUIVALENT (exit $$planted)"; exit 1; \
	fi; \
	if [ $$unmatched -ne 2 ] || ! grep -qx 'verdict: no verdict' $(MUTANT_FAULTS)/unmatched.verdict; then \
	  echo "MUTANT PROOFS FAULT FAIL: an edit that matches nothing ended with exit $$unmatched"; exit 1; \
	fi; \
	if [ $$mismatch -ne 2 ] || ! grep -qx 'verdict: no verdict' $(MUTANT_FAULTS)/mismatch.verdict; then \
	  echo "MUTANT PROOFS FAULT FAIL: a report read beside the wrong exit code gave exit $$mismatch"; exit 1; \
	fi; \
	echo "MUTANT PROOFS FAULT PASS: planted fault NOT-EQUIVALENT, unmatched edit and mismatched exit code without a verdict"
