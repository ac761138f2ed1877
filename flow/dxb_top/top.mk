# ============================================================================
# top.mk : dxb_top synthesis, floorplan and placement targets
# ============================================================================

TOP_OUT     ?= build/dxb_top
TOP_THREADS ?= 6
TILE_VIEWS  ?= build/dxb_tile/views

TOP_RTL     := $(wildcard rtl/*.v)
TOP_SCRIPTS := $(wildcard flow/dxb_top/*.tcl flow/lib/*.tcl)
TOP_SDC     := constraints/dxb_top/func.sdc constraints/dxb_top/shift.sdc
TOP_ENV     := BLOCK_DIR=flow/dxb_top OUT_DIR=$(TOP_OUT) THREADS=$(TOP_THREADS) TILE_VIEWS=$(TILE_VIEWS)
TOP_ROAD    := $(TOP_ENV) openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: synth-top floorplan-top place-top congestion-top image-top

synth-top:     $(TOP_OUT)/1_synth.v
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top:     $(TOP_OUT)/3_place.odb
congestion-top: $(TOP_OUT)/reports/4_cuts.txt
image-top:     $(TOP_OUT)/dxb_top_placed.png

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP_OUT)/1_synth.v: $(TOP_RTL) $(TOP_SCRIPTS) $(TILE_VIEWS)/dxb_tile_slow.lib
	mkdir -p $(TOP_OUT)/reports
	$(TOP_ENV) yosys -q -l $(TOP_OUT)/1_synth.log -c flow/dxb_top/synth.tcl

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(TOP_SCRIPTS) $(TILE_VIEWS)/dxb_tile.lef
	$(TOP_ROAD) -log $(TOP_OUT)/2_floorplan.log flow/dxb_top/floorplan.tcl

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_SDC)
	$(TOP_ROAD) -log $(TOP_OUT)/3_place.log flow/dxb_top/place.tcl

$(TOP_OUT)/reports/4_cuts.txt: $(TOP_OUT)/3_place.odb
	$(TOP_ROAD) -log $(TOP_OUT)/4_congestion.log flow/dxb_top/congestion.tcl

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TILE_VIEWS)/dxb_tile.lef

$(TOP_OUT)/dxb_top_placed.png: $(TOP_OUT)/3_place.odb flow/dxb_top/image.py
	$(PYTHON_EXE) flow/dxb_top/image.py $(TOP_OUT)/3_place.def $@ $(TOP_LEFS)
