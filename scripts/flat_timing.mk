# ============================================================================
# flat_timing.mk : flat timing and IR drop over both levels
# ============================================================================

BUILD      ?= build
PYTHON_EXE ?= python3
FLAT_FROM  ?= signoff
FLAT_OUT   ?= $(BUILD)/flat_timing
FLAT_DEV   ?= $(BUILD)/flat_dev
IR_SUM_OUT ?= $(BUILD)/ir_sum
IR_TOP     ?= $(BUILD)/signoff/dxb_top
IR_TILE    ?= $(BUILD)/signoff/dxb_tile

ifeq ($(FLAT_FROM),flow)
FLAT_TILE_NETLIST := $(BUILD)/dxb_tile/6_final.v
FLAT_TILE_SPEF_SS := $(BUILD)/dxb_tile/6_final.spef
else
FLAT_TILE_NETLIST := $(BUILD)/signoff/dxb_tile/layout/final.v
FLAT_TILE_SPEF_SS := $(BUILD)/signoff/dxb_tile/parasitics/SS.spef
endif

.PHONY: flat-timing flat-timing-bad flat-timing-dev ir-sum ir-sum-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
flat-timing:
	scripts/flat_timing.sh --from $(FLAT_FROM) --out $(FLAT_OUT)

# Placed netlists without parasitics and with ideal clocks, for development
# before both levels are routed. Its result is no sign-off figure. The
# databases are read as they are, so that no stage of the flow reruns.
flat-timing-dev:
	test -f $(BUILD)/dxb_top/3_place.odb
	mkdir -p $(FLAT_DEV)
	printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/dxb_top/3_place.odb $(FLAT_DEV)/dxb_top_placed.v \
	  > $(FLAT_DEV)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(FLAT_DEV)/write_netlist.tcl > $(FLAT_DEV)/write_netlist.log
	scripts/flat_timing.sh --placed --top-netlist $(FLAT_DEV)/dxb_top_placed.v \
	  --tile-netlist $(BUILD)/dxb_tile/3_place.v --out $(FLAT_DEV)/placed

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------
ir-sum:
	$(PYTHON_EXE) scripts/ir_sum.py --top $(IR_TOP) --tile $(IR_TILE) --out $(IR_SUM_OUT) \
	  --maps $(IR_SUM_OUT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check must fail on its bad input for the stated reason. The bad
# netlist and the missing files are made here from the good data, so no
# netlist or SPEF is kept in the checkout.
flat_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -1; \
  [ $$status -ne 0 ] && echo "$$out" | tail -1 | grep -q '$(2)'

flat-timing-bad:
	mkdir -p $(FLAT_OUT)/bad
	tests/cases/flat_remove_cell.py --net clk $(FLAT_TILE_NETLIST) $(FLAT_OUT)/bad/dxb_tile.v
	@$(call flat_expect_fail,scripts/flat_timing.sh --from $(FLAT_FROM) --modes func --corners SS \
	  --tile-netlist $(FLAT_OUT)/bad/dxb_tile.v --out $(FLAT_OUT)/bad/cell,does not match the netlist)
	@$(call flat_expect_fail,scripts/flat_timing.sh --from $(FLAT_FROM) --modes func --corners SS \
	  --tile-spef $(FLAT_OUT)/bad/none.spef --out $(FLAT_OUT)/bad/spef,SPEF .*none.spef is missing)
	awk '/^\*D_NET/ { if (++nets <= 2000) skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(FLAT_TILE_SPEF_SS) > $(FLAT_OUT)/bad/no_nets.spef
	@$(call flat_expect_fail,scripts/flat_timing.sh --from $(FLAT_FROM) --modes func --corners SS \
	  --tile-spef $(FLAT_OUT)/bad/no_nets.spef --out $(FLAT_OUT)/bad/nets,drivers lack parasitics)
	@echo "flat-timing-bad: the flat timing failed on each bad input"

ir-sum-bad:
	rm -rf $(IR_SUM_OUT)/bad
	mkdir -p $(IR_SUM_OUT)/bad
	cp -r tests/cases/ir_over_limit $(IR_SUM_OUT)/bad/no_vss
	rm $(IR_SUM_OUT)/bad/no_vss/tile/ir/VSS.voltage.csv
	@$(call flat_expect_fail,$(PYTHON_EXE) scripts/ir_sum.py --top tests/cases/ir_over_limit/top \
	  --tile tests/cases/ir_over_limit/tile --out $(IR_SUM_OUT)/bad/over_limit,FAIL u_tile2 VDD 2.429%)
	@$(call flat_expect_fail,$(PYTHON_EXE) scripts/ir_sum.py --top $(IR_SUM_OUT)/bad/no_vss/top \
	  --tile $(IR_SUM_OUT)/bad/no_vss/tile --out $(IR_SUM_OUT)/bad/no_vss,VSS.voltage.csv: No such file)
	@echo "ir-sum-bad: the IR sum failed on each bad input"
