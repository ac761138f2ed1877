# ============================================================================
# scan_shift.mk : scan shift simulation of the tile and the top
# ============================================================================

SCAN_SHIFT        := scripts/scan_shift.sh
SCAN_TILE_NETLIST ?=
SCAN_TOP_NETLIST  ?=

scan_tile_options = $(if $(SCAN_TILE_NETLIST),--netlist $(SCAN_TILE_NETLIST))
scan_top_options  = $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) \
  $(if $(SCAN_TILE_NETLIST),--tile-netlist $(SCAN_TILE_NETLIST))

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	$(SCAN_SHIFT) tile $(scan_tile_options)

scan-shift-top:
	$(SCAN_SHIFT) top $(scan_top_options)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# The case breaks chain 0 with an open scan input and shortens chain 1 by 100
# flops. Both must be seen, or the check is not shown to work.
SCAN_BAD_CASE := tests/cases/scan_tile_broken_chains.txt

scan-shift-bad:
	@out=$$($(SCAN_SHIFT) tile $(scan_tile_options) --case $(SCAN_BAD_CASE) 2>&1); \
	  status=$$?; echo "$$out"; \
	  if [ $$status -ne 0 ] \
	    && echo "$$out" | grep -q 'chain 0 FAIL.*scan_out unknown from cycle' \
	    && echo "$$out" | grep -q 'chain 1 FAIL.*shifted as [0-9]* flops (100 short)'; then \
	    echo "scan-shift-bad: PASS, the check failed on both broken chains"; \
	  else \
	    echo "scan-shift-bad: FAIL, the two faults were not both reported"; exit 1; \
	  fi
