# ============================================================================
# Makefile : Dobrich-XBAR implementation flow
# ============================================================================

THREADS  ?= 8
BUILD    ?= build
FLOW_LIB := flow/lib

export FLOW_HOME THREADS

.DELETE_ON_ERROR:
# No target is intermediate, so no stamp or output is deleted. With
# .SECONDARY: in its place, GNU make 4.4 remade the top's synthesis after the
# tile views' stamp ran, although every input was older.
.NOTINTERMEDIATE:
.PHONY: FORCE synth-tile floorplan-tile place-tile image-tile check-tile early-tile \
  cts-tile grt-tile route-tile eco-tile final-tile views-tile tile

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of one of its inputs changes. Its stamp
# (.sha) is rewritten only then, and the stage's output depends on the stamp.
setting = $(shell tclsh $(FLOW_LIB)/setting.tcl $(1) $(2))

synth_inputs = $(FLOW_LIB)/synth.tcl $(FLOW_LIB)/platform.tcl \
  flow/$(1)/setup.tcl $(call setting,$(1),rtl_files)

floorplan_inputs = $(BUILD)/$(1)/1_synth.v $(FLOW_LIB)/floorplan.tcl \
  $(FLOW_LIB)/floorplan_util.tcl $(FLOW_LIB)/scan.tcl $(FLOW_LIB)/common.tcl \
  $(FLOW_LIB)/platform.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl \
  $(call setting,$(1),sdc_func)

place_inputs = $(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB)/place.tcl \
  $(FLOW_LIB)/report.tcl $(FLOW_LIB)/floorplan_util.tcl $(FLOW_LIB)/scan.tcl \
  $(FLOW_LIB)/common.tcl $(FLOW_LIB)/platform.tcl flow/$(1)/setup.tcl \
  $(call setting,$(1),sdc_func)

route_stage_inputs = $(FLOW_LIB)/report.tcl $(FLOW_LIB)/tree_report.tcl $(FLOW_LIB)/floorplan_util.tcl \
  $(FLOW_LIB)/common.tcl $(FLOW_LIB)/platform.tcl flow/$(1)/setup.tcl \
  $(call setting,$(1),sdc_func)

cts_inputs   = $(BUILD)/$(1)/3_place.odb $(FLOW_LIB)/cts.tcl $(FLOW_LIB)/tree_repair.tcl flow/$(1)/clock.tcl \
  $(call route_stage_inputs,$(1))
grt_inputs   = $(BUILD)/$(1)/4_cts.odb $(FLOW_LIB)/grt.tcl $(wildcard flow/$(1)/port_hold.tcl) \
  $(call route_stage_inputs,$(1))
route_inputs = $(BUILD)/$(1)/5_1_grt.odb $(FLOW_LIB)/route.tcl $(FLOW_LIB)/scan.tcl \
  $(call route_stage_inputs,$(1))
eco_inputs   = $(BUILD)/$(1)/5_route.odb $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_util.tcl \
  $(wildcard flow/$(1)/port_setup.tcl flow/$(1)/port_hold.tcl) $(call route_stage_inputs,$(1))
final_inputs = $(BUILD)/$(1)/5_2_eco.odb $(FLOW_LIB)/final.tcl $(call route_stage_inputs,$(1))
gds_inputs   = $(BUILD)/$(1)/6_final.def $(FLOW_LIB)/stream.py flow/$(1)/setup.tcl
view_inputs  = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(FLOW_LIB)/views.tcl \
  $(FLOW_LIB)/platform.tcl flow/$(1)/setup.tcl $(call setting,$(1),sdc_func)

$(BUILD)/%/1_synth.sha: FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call synth_inputs,$*)

$(BUILD)/%/2_floorplan.sha: $(BUILD)/%/1_synth.v FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call floorplan_inputs,$*)

$(BUILD)/%/3_place.sha: $(BUILD)/%/2_floorplan.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call place_inputs,$*)

$(BUILD)/%/4_cts.sha: $(BUILD)/%/3_place.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call cts_inputs,$*)

$(BUILD)/%/5_1_grt.sha: $(BUILD)/%/4_cts.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call grt_inputs,$*)

$(BUILD)/%/5_route.sha: $(BUILD)/%/5_1_grt.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call route_inputs,$*)

$(BUILD)/%/5_2_eco.sha: $(BUILD)/%/5_route.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call eco_inputs,$*)

$(BUILD)/%/6_final.sha: $(BUILD)/%/5_2_eco.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call final_inputs,$*)

$(BUILD)/%/6_final_gds.sha: $(BUILD)/%/6_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call gds_inputs,$*)

$(BUILD)/%/views.sha: $(BUILD)/%/6_final.odb FORCE
	@$(FLOW_LIB)/stamp.sh $@ $(call view_inputs,$*)

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
stage_env = BLOCK_DIR=flow/$* OUT_DIR=$(@D)
openroad  = openroad -no_init -no_splash -exit

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sha
	@mkdir -p $(@D)/reports
	$(stage_env) yosys -q -l $(@D)/1_synth.log -c $(FLOW_LIB)/synth.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sha
	$(stage_env) $(openroad) -log $(@D)/2_floorplan.log $(FLOW_LIB)/floorplan.tcl

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sha
	$(stage_env) $(openroad) -log $(@D)/3_place.log $(FLOW_LIB)/place.tcl

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sha
	$(stage_env) $(openroad) -log $(@D)/4_cts.log $(FLOW_LIB)/cts.tcl

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.sha
	$(stage_env) $(openroad) -log $(@D)/5_1_grt.log $(FLOW_LIB)/grt.tcl

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.sha
	$(stage_env) $(openroad) -log $(@D)/5_route.log $(FLOW_LIB)/route.tcl

# Last setup and hold misses, repaired on extracted parasitics
$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_2_eco.sha
	$(stage_env) ECO_STEP=extract $(openroad) -log $(@D)/5_2_eco_extract.log $(FLOW_LIB)/eco.tcl
	$(stage_env) ECO_STEP=repair $(openroad) -log $(@D)/5_2_eco.log $(FLOW_LIB)/eco.tcl

# The final stage writes the DEF, netlist and SPEF beside its database
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sha
	$(stage_env) $(openroad) -log $(@D)/6_final.log $(FLOW_LIB)/final.tcl

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb ;

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final_gds.sha
	$(PYTHON_EXE) $(FLOW_LIB)/stream.py $(@D)/6_final.def $@ $* \
	  $(call setting,$*,vt_list) > $(@D)/6_final_gds.log

# Abstract and timing views, each corner in a session of its own, so that
# no view takes another corner's clock to output
$(BUILD)/%/views.done: $(BUILD)/%/views.sha
	$(stage_env) VIEW=abstract $(openroad) -log $(@D)/views_abstract.log $(FLOW_LIB)/views.tcl
	$(foreach corner,SS TT FF,$(stage_env) VIEW=$(corner) \
	  $(openroad) -log $(@D)/views_$(corner).log $(FLOW_LIB)/views.tcl &&) true
	touch $@

# Headless picture of a placed block
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb $(FLOW_LIB)/image.tcl
	$(stage_env) QT_QPA_PLATFORM=offscreen $(openroad) -log $(@D)/3_place_image.log \
	  $(FLOW_LIB)/image.tcl

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb $(FLOW_LIB)/image.tcl
	$(stage_env) STAGE=6_final QT_QPA_PLATFORM=offscreen $(openroad) -log $(@D)/6_final_image.log \
	  $(FLOW_LIB)/image.tcl

synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
place-%: $(BUILD)/%/3_place.odb ;
image-%: $(BUILD)/%/3_place.png ;
image-routed-%: $(BUILD)/%/6_final.png ;
cts-%: $(BUILD)/%/4_cts.odb ;
grt-%: $(BUILD)/%/5_1_grt.odb ;
route-%: $(BUILD)/%/5_route.odb ;
eco-%: $(BUILD)/%/5_2_eco.odb ;
final-%: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/views.done ;

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets of a placed block
check-%: $(BUILD)/%/3_place.odb
	BLOCK_DIR=flow/$* OUT_DIR=$(BUILD)/$* $(openroad) flow/check_floorplan.tcl

# Constraints and taps of a placed block against the specification's limits
early-%: $(BUILD)/%/3_place.odb
	signoff run signoff/$*.toml --early $<

# ----------------------------------------------------------------------------
# Port tile
# ----------------------------------------------------------------------------
synth-tile: synth-dxb_tile ;
floorplan-tile: floorplan-dxb_tile ;
place-tile: place-dxb_tile ;
image-tile: image-dxb_tile ;
image-routed-tile: image-routed-dxb_tile ;
check-tile: check-dxb_tile ;
early-tile: early-dxb_tile ;
cts-tile: cts-dxb_tile ;
grt-tile: grt-dxb_tile ;
route-tile: route-dxb_tile ;
eco-tile: eco-dxb_tile ;
final-tile: final-dxb_tile ;
views-tile: views-dxb_tile ;
tile: final-tile views-tile

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
-include flow/dxb_top/top.mk

# ----------------------------------------------------------------------------
# Models, own checks and continuous integration
# ----------------------------------------------------------------------------
-include scripts/checks.mk
-include scripts/scan_shift.mk
-include scripts/flat_timing.mk

.PHONY: model ci signoff
model:
	bash model/murphi/run.sh
	python3 model/dxb_ref.py --self-test
	python3 model/dxb_xbar_model.py

ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, then sign-off and own checks
signoff:
	bash scripts/signoff_all.sh
