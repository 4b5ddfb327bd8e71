.PHONY: vt-swap-check-bad-input

# VT SWAP
# The Vt swap stage may change only the masters of standard cells, each to another flavour of the same cell. The
# check compares the routed DEFs before and after the stage. Arguments: DEF before, DEF after and results file.
VT_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check_vt_swap = python3 scripts/check_vt_swap.py $(1) $(2) --lef $(VT_LEFS) --results $(3)

# The check must reject an inverter swapped to the next drive strength, and accept the legal swaps beside it.
vt-swap-check-bad-input:
	@$(call expect_failure,check_vt_swap,$(call check_vt_swap,tests/cases/vt_swap_before.def,tests/cases/vt_swap_footprint.def,$(CHECKS_DIR)/bad/vt_swap_footprint.json),^FAIL instance u_inv_b: INVx2_ASAP7_75t_SL -> INVx3_ASAP7_75t_L ) && \
	if $(call check_vt_swap,tests/cases/vt_swap_before.def,tests/cases/vt_swap_good.def,$(CHECKS_DIR)/bad/vt_swap_good.json) \
	  > $(CHECKS_DIR)/bad/vt_swap_good.log 2>&1 && grep -q "^PASS" $(CHECKS_DIR)/bad/vt_swap_good.log; then \
	  cat $(CHECKS_DIR)/bad/vt_swap_good.log; echo "check_vt_swap accepted the legal swaps as it should"; \
	else \
	  cat $(CHECKS_DIR)/bad/vt_swap_good.log; echo "check_vt_swap rejected legal swaps"; exit 1; \
	fi
