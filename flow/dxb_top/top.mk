# ============================================================================
# top.mk : dxb_top flow targets from synthesis to GDS
# ============================================================================

TOP_OUT     ?= build/dxb_top
TOP_THREADS ?= 6
TILE_VIEWS  ?= build/dxb_tile/views
TILE_GDS    ?= build/dxb_tile/6_final.gds

# The views come from the tile's most advanced database that has a clock
# tree, so that the top's tree is balanced to its insertion delay
TILE_DB     ?= $(firstword $(wildcard build/dxb_tile/6_final.odb build/dxb_tile/4_cts.odb) build/dxb_tile/3_place.odb)

TOP_RTL     := $(shell tclsh flow/lib/setting.tcl dxb_top rtl_files)
TOP_SDC     := constraints/dxb_top/func.sdc constraints/dxb_top/shift.sdc
TOP_ENV     := BLOCK_DIR=flow/dxb_top OUT_DIR=$(TOP_OUT) THREADS=$(TOP_THREADS) TILE_VIEWS=$(TILE_VIEWS)
TOP_ROAD    := $(TOP_ENV) openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# Scripts read by every OpenROAD stage
TOP_SESSION := flow/dxb_top/session.tcl flow/dxb_top/setup.tcl flow/lib/common.tcl \
               flow/lib/platform.tcl flow/lib/floorplan_util.tcl flow/lib/report.tcl \
               $(foreach view,slow fast,$(TILE_VIEWS)/dxb_tile_$(view).lib) $(TILE_VIEWS)/dxb_tile.lef

.PHONY: tile-views synth-top floorplan-top place-top congestion-top image-top \
        scan-top cts-top grt-top route-top eco-top eco-route-top final-top gds-top image-routed-top top

tile-views:     $(foreach view,slow fast typical,$(TILE_VIEWS)/dxb_tile_$(view).lib) $(TILE_VIEWS)/dxb_tile.lef

synth-top:      $(TOP_OUT)/1_synth.v
floorplan-top:  $(TOP_OUT)/2_floorplan.odb
place-top:      $(TOP_OUT)/3_place.odb
congestion-top: $(TOP_OUT)/reports/4_cuts.txt
image-top:      $(TOP_OUT)/dxb_top_placed.png
scan-top:       $(TOP_OUT)/3_scan.odb
cts-top:        $(TOP_OUT)/4_cts.odb
grt-top:        $(TOP_OUT)/5_1_grt.odb
route-top:      $(TOP_OUT)/5_route.odb
eco-top:        $(TOP_OUT)/5_2_eco.odb
eco-route-top:  $(TOP_OUT)/5_3_eco_route.odb
final-top:      $(TOP_OUT)/6_final.odb
gds-top:        $(TOP_OUT)/6_final.gds
image-routed-top: $(TOP_OUT)/6_final.png
top:            gds-top

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# Written from the tile's latest placed database, one session per view. The
# stamp follows the database's content and leaves the tile's own stages to
# the tile's targets, so a top run never rebuilds the tile.
TILE_VIEW_RUN = VIEW=$(1) TILE_DB=$(TILE_DB) VIEW_DIR=$(TILE_VIEWS) LIB_DIR=$(TOP_OUT)/lib \
  openroad -exit -no_init -no_splash -threads 1 -log $(TILE_VIEWS)/$(1).log flow/dxb_top/tile_views.tcl

$(TILE_VIEWS)/tile.sha: FORCE
	@flow/lib/stamp.sh $@ $(TILE_DB) flow/dxb_top/tile_views.tcl constraints/dxb_tile/func.sdc

$(TILE_VIEWS)/dxb_tile_%.lib: $(TILE_VIEWS)/tile.sha
	$(call TILE_VIEW_RUN,$*)

$(TILE_VIEWS)/dxb_tile.lef: $(TILE_VIEWS)/tile.sha
	$(call TILE_VIEW_RUN,abstract)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP_OUT)/1_synth.v: $(TOP_RTL) flow/dxb_top/synth.tcl flow/dxb_top/setup.tcl flow/lib/platform.tcl \
                      $(TILE_VIEWS)/dxb_tile_slow.lib
	mkdir -p $(TOP_OUT)/reports
	$(TOP_ENV) yosys -q -l $(TOP_OUT)/1_synth.log -c flow/dxb_top/synth.tcl

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(TOP_SESSION) flow/dxb_top/floorplan.tcl \
                            flow/dxb_top/pdn.tcl flow/lib/scan.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/2_floorplan.log flow/dxb_top/floorplan.tcl

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_SESSION) $(TOP_SDC) flow/dxb_top/place.tcl \
                        flow/dxb_top/scan_enable.tcl flow/dxb_top/place_report.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/3_place.log flow/dxb_top/place.tcl

$(TOP_OUT)/reports/4_cuts.txt: $(TOP_OUT)/3_place.odb $(TOP_SESSION) flow/dxb_top/congestion.tcl \
                               flow/dxb_top/cuts.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/4_congestion.log flow/dxb_top/congestion.tcl

# The chains read the tile's own chain lengths for their report
$(TOP_OUT)/3_scan.odb: $(TOP_OUT)/3_place.odb $(TOP_SESSION) $(TOP_SDC) flow/dxb_top/scan.tcl \
                       flow/lib/scan.tcl build/dxb_tile/reports/scan_chains.txt
	$(TOP_ROAD) -log $(TOP_OUT)/3_scan.log flow/dxb_top/scan.tcl

TOP_TREE := flow/lib/tree_report.tcl flow/lib/tree_repair.tcl flow/dxb_top/clock_report.tcl \
            flow/dxb_top/port_balance.tcl

# The tree and functional repair, then hold in shift mode in a second session
$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_scan.odb $(TOP_SESSION) $(TOP_SDC) $(TOP_TREE) flow/dxb_top/cts.tcl \
                      flow/dxb_top/shift_hold.tcl flow/dxb_top/func_repair.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/4_cts.log flow/dxb_top/cts.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/4_cts_shift_hold.log flow/dxb_top/shift_hold.tcl

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/4_cts.odb $(TOP_SESSION) $(TOP_SDC) $(TOP_TREE) flow/dxb_top/grt.tcl \
                        flow/dxb_top/cuts.tcl flow/dxb_top/tile_feeds.tcl flow/dxb_top/trunk_balance.tcl \
                        flow/dxb_top/func_repair.tcl flow/dxb_top/endpoint_hold.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/5_1_grt.log flow/dxb_top/grt.tcl

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/5_1_grt.odb $(TOP_SESSION) flow/dxb_top/route.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/5_route.log flow/dxb_top/route.tcl

# Flavour swaps on extracted parasitics, extraction in a session of its own
$(TOP_OUT)/5_2_eco.odb: $(TOP_OUT)/5_route.odb $(TOP_SESSION) $(TOP_SDC) $(TOP_TREE) \
                        flow/lib/eco.tcl flow/lib/eco_util.tcl flow/dxb_top/port_setup.tcl
	ECO_STEP=extract $(TOP_ROAD) -log $(TOP_OUT)/5_2_eco_extract.log flow/lib/eco.tcl
	ECO_STEP=repair $(TOP_ROAD) -log $(TOP_OUT)/5_2_eco.log flow/lib/eco.tcl

# Slew and hold buffers on the routed database, with only the touched nets
# routed again. A trial, not yet in the chain to the final stage: on run
# 23's database its detailed route met DRT-1231 on an untouched pin and had
# done 20% of its first pass after 22 minutes on 4 threads when stopped.
$(TOP_OUT)/5_3_eco_route.odb: $(TOP_OUT)/5_2_eco.odb $(TOP_SESSION) $(TOP_SDC) $(TOP_TREE) \
                              flow/lib/eco_route.tcl flow/lib/eco_util.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/5_3_eco_route.log flow/lib/eco_route.tcl

# The final stage writes the DEF, netlist and SPEF beside its database
$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_2_eco.odb $(TOP_SESSION) $(TOP_SDC) $(TOP_TREE) flow/dxb_top/final.tcl
	$(TOP_ROAD) -log $(TOP_OUT)/6_final.log flow/dxb_top/final.tcl

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef: $(TOP_OUT)/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The tile's GDS is not a prerequisite, so that a top run never starts the
# tile's flow. Its stamp fails at once while the tile has no GDS.
$(TOP_OUT)/6_final_gds.sha: FORCE
	@flow/lib/stamp.sh $@ $(TOP_OUT)/6_final.def flow/dxb_top/stream.py $(TILE_GDS) $(TILE_VIEWS)/dxb_tile.lef

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final_gds.sha
	$(PYTHON_EXE) flow/dxb_top/stream.py $(TOP_OUT)/6_final.def $@ dxb_top $(TILE_VIEWS)/dxb_tile.lef \
	  $(TILE_GDS) dxb_tile $(shell tclsh flow/lib/setting.tcl dxb_top vt_list) > $(TOP_OUT)/6_final_gds.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TILE_VIEWS)/dxb_tile.lef

$(TOP_OUT)/dxb_top_placed.png: $(TOP_OUT)/3_place.odb flow/dxb_top/image.py
	$(PYTHON_EXE) flow/dxb_top/image.py $(TOP_OUT)/3_place.def $(TOP_OUT)/reports/2_floorplan.txt \
	  $(TOP_OUT)/bump_pads.txt $@ $(TOP_LEFS)

# Routed top, drawn by the tile's picture script
$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.odb flow/lib/image.tcl
	BLOCK_DIR=flow/dxb_top OUT_DIR=$(TOP_OUT) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash -log $(TOP_OUT)/6_final_image.log flow/lib/image.tcl
