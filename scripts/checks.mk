# ============================================================================
# checks.mk : the project's own checks beside signoff
# ============================================================================

BUILD         ?= build
SLVT_NETLISTS ?= $(BUILD)/dxb_top/3_place.v $(BUILD)/dxb_tile/3_place.v:8

.PHONY: checks xcheck slvt-share toggle-rate doc-check checks-bad

checks: xcheck slvt-share toggle-rate doc-check

xcheck:
	scripts/xcheck.sh

slvt-share:
	scripts/slvt_share.py $(SLVT_NETLISTS)

toggle-rate:
	scripts/toggle_run.sh

doc-check:
	scripts/doc_check.sh

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its bad input, and for the stated reason, so that a
# check that cannot run is not taken for one that works.
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -1; \
  [ $$status -ne 0 ] && echo "$$out" | grep -q '$(2)'

checks-bad:
	@$(call expect_fail,scripts/xcheck.sh --patch tests/cases/xcheck_ref_valid_no_reset.patch,control output samples unknown)
	@$(call expect_fail,scripts/slvt_share.py tests/cases/slvt_no_cells.v,no standard cells)
	@$(call expect_fail,scripts/slvt_share.py tests/cases/slvt_over_limit.v,FAIL 66.67% SLVT)
	@$(call expect_fail,scripts/toggle_rate.py --design tests/cases/toggle_low.json \
	  --top hold_register --vcd tests/cases/toggle_low.vcd --log tests/cases/toggle_low.log \
	  --scope tb.dut,FAIL 2.50% of 4 flip-flop bits)
	@$(call expect_fail,scripts/doc_check.sh tests/cases/doc_broken_table.rst,Malformed table)
	@echo "checks-bad: every check failed on its bad input"
